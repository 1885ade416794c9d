// Table loader: window and pT table accesses through the SRAM ports that the datapath hands
// over while load-ready is set. Every access first reads the word (lane 0's copy for a write,
// the READ_LANE copy for a read). A write then merges the strobed bytes into the addressed
// half and writes the whole word to every lane's copy in one cycle, so a reset in the middle
// of a write leaves all copies either old or new.
module icu_table_loader #(
    parameter int LANES = 5
) (
    input  logic                  clk,
    input  logic                  core_reset,
    input  logic                  core_axi_reset,

    input  logic                  table_start,
    input  logic                  table_pt,
    input  logic                  table_write,
    input  logic [8:0]            table_index,
    input  logic [31:0]           write_data,
    input  logic [3:0]            write_strobe,
    input  logic [2:0]            read_lane,
    input  logic                  load_ready,
    output logic                  table_done,
    output logic [1:0]            table_response,
    output logic [31:0]           table_read_data,

    output logic                  tbl_ce,
    output logic                  tbl_we,
    output logic                  tbl_pt,
    output logic [7:0]            tbl_addr,
    output logic [63:0]           tbl_wdata,
    input  logic [64*LANES-1:0]   window_rdata,
    input  logic [64*LANES-1:0]   pt_rdata
);

    localparam logic [1:0] RESP_OKAY = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    logic loader_reset;

    assign loader_reset = core_reset | core_axi_reset;

    // Load-ready is checked here again, at execution
    logic lane_present;
    logic accept;
    logic reject;

    assign lane_present = read_lane < 3'(LANES);
    assign accept = table_start & load_ready & (table_write | lane_present);
    assign reject = table_start & ~accept;

    // Sequence: read issued, word captured, merge and answer
    logic capture;
    logic merge;
    logic rejected;

    always_ff @(posedge clk) begin
        if (loader_reset) begin
            tbl_ce <= 1'b0;
            tbl_we <= 1'b0;
            capture <= 1'b0;
            merge <= 1'b0;
            rejected <= 1'b0;
        end else begin
            tbl_ce <= accept | (merge & table_write);
            tbl_we <= merge & table_write;
            capture <= tbl_ce & ~tbl_we;
            merge <= capture;
            rejected <= reject;
        end
    end

    // Read word of the source lane
    logic [2:0]  source_lane;
    logic [63:0] source_word;
    logic [63:0] read_word;

    assign source_lane = table_write ? 3'd0 : read_lane;

    always_comb begin
        source_word = 64'd0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (source_lane == 3'(lane)) begin
                source_word = table_pt ? pt_rdata[64*lane +: 64] : window_rdata[64*lane +: 64];
            end
        end
    end

    // Byte merge into the addressed half
    logic        half;
    logic [63:0] merged_word;

    assign half = table_index[0];

    always_comb begin
        merged_word = read_word;
        for (int b = 0; b < 4; b++) begin
            if (write_strobe[b] & ~half) begin
                merged_word[8*b +: 8] = write_data[8*b +: 8];
            end
            if (write_strobe[b] & half) begin
                merged_word[32 + 8*b +: 8] = write_data[8*b +: 8];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            tbl_pt <= table_pt;
            tbl_addr <= table_index[8:1];
        end
        if (capture) begin
            read_word <= source_word;
        end
        if (merge & table_write) begin
            tbl_wdata <= merged_word;
        end
    end

    // Answer
    assign table_done = merge | rejected;
    assign table_response = rejected ? RESP_SLVERR : RESP_OKAY;

    always_comb begin
        if (rejected) begin
            table_read_data = 32'd0;
        end else if (half) begin
            table_read_data = read_word[63:32];
        end else begin
            table_read_data = read_word[31:0];
        end
    end

endmodule
