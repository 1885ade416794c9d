// Port registers and the segment delay registers toward the match array.
// The WRD and WIN copies of the segment bus are kept as separate registers so that the
// physical flow can place them between the west pins and the array. Segment quality is only
// needed at selection, so it goes on through one shared set of delay registers, and the
// lane-independent quality comparisons of each selection group are made here once.
module icu_input_stage
    import icu_pkg::*;
(
    input  logic                                clk,

    input  logic                                seg_valid,
    input  logic [4:0]                          seg_sector,
    input  logic [32*SEGMENTS-1:0]              seg_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [32*CANDIDATES-1:0]            cand_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic                                seg_valid_in,
    output logic [4:0]                          sector_in,
    output candidate_info_t [CANDIDATES-1:0]    candidate_in,
    output segment_t [SEGMENTS-1:0]             segment_win,
    output logic [SEGMENTS-1:0][3:0]            quality_mb,
    output logic [GROUPS-1:0][GROUP_PAIRS-1:0]  quality_higher_mb,
    output logic [GROUPS-1:0][GROUP_PAIRS-1:0]  quality_equal_mb
);

    // IN: port registers
    segment_t [SEGMENTS-1:0] segment_in;

    always_ff @(posedge clk) begin
        seg_valid_in <= seg_valid;
        sector_in <= seg_sector;
        segment_in <= seg_data;
        for (int j = 0; j < CANDIDATES; j++) begin
            candidate_in[j].valid <= cand_data[32*j+31];
            candidate_in[j].charge <= cand_data[32*j+10];
            candidate_in[j].pt_class <= cand_data[32*j+8 +: 2];
            candidate_in[j].roi <= cand_data[32*j +: 8];
        end
    end

    // WRD and WIN: segment bus toward the array
    segment_t [SEGMENTS-1:0] segment_wrd;

    always_ff @(posedge clk) begin
        segment_wrd <= segment_in;
        segment_win <= segment_wrd;
    end

    // MA and MB: quality delay and group comparisons
    logic [SEGMENTS-1:0][3:0] quality_ma;

    always_ff @(posedge clk) begin
        for (int k = 0; k < SEGMENTS; k++) begin
            quality_ma[k] <= segment_win[k].quality;
        end
        quality_mb <= quality_ma;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        for (genvar a = 0; a < GROUP_SIZE; a++) begin : g_first
            for (genvar b = a + 1; b < GROUP_SIZE; b++) begin : g_second
                localparam int PAIR = pair_index(a, b);

                always_ff @(posedge clk) begin
                    quality_higher_mb[g][PAIR] <= quality_ma[g * GROUP_SIZE + a] > quality_ma[g * GROUP_SIZE + b];
                    quality_equal_mb[g][PAIR] <= quality_ma[g * GROUP_SIZE + a] == quality_ma[g * GROUP_SIZE + b];
                end
            end
        end
    end

endmodule
