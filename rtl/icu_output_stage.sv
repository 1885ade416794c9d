// Combined candidate format and output registers. Candidates beyond the lane count pass
// through flagged, and every field is zero unless its candidate is valid in an accepted frame.
module icu_output_stage
    import icu_pkg::*;
#(
    parameter int LANES = 5
) (
    input  logic                              clk,
    input  logic                              core_reset,

    input  logic                              frame_valid,
    input  logic [4:0]                        sector,
    input  candidate_info_t [CANDIDATES-1:0]  candidate,
    input  logic [LANES-1:0]                  lane_valid,
    input  lane_output_t [LANES-1:0]          lane_output,
    input  logic [LANES-1:0][4:0]             pt_code,
    input  logic [LANES-1:0][2:0]             pt_quality,

    output logic                              out_valid,
    output logic [4:0]                        out_sector,
    output logic [32*CANDIDATES-1:0]          out_data
);

    // Output enable, also cleared by core reset so that out_* are zero the cycle after it
    logic emit;

    assign emit = frame_valid & ~core_reset;

    // Combined candidates
    combined_t [CANDIDATES-1:0] combined;

    for (genvar j = 0; j < CANDIDATES; j++) begin : g_candidate
        if (j < LANES) begin : g_lane
            always_comb begin
                combined[j] = '0;
                if (emit & lane_valid[j]) begin
                    combined[j].valid = 1'b1;
                    combined[j].roi = candidate[j].roi;
                    combined[j].pt_class = candidate[j].pt_class;
                    combined[j].charge = candidate[j].charge;
                    if (lane_output[j].matched) begin
                        combined[j].matched = 1'b1;
                        combined[j].second_used = lane_output[j].second_used;
                        combined[j].segment_index = lane_output[j].index;
                        combined[j].pt_code = pt_code[j];
                        combined[j].quality = pt_quality[j];
                    end
                end
            end
        end else begin : g_beyond
            always_comb begin
                combined[j] = '0;
                if (emit & candidate[j].valid) begin
                    combined[j].valid = 1'b1;
                    combined[j].roi = candidate[j].roi;
                    combined[j].pt_class = candidate[j].pt_class;
                    combined[j].charge = candidate[j].charge;
                    combined[j].beyond_lane = 1'b1;
                end
            end
        end
    end

    // OUT registers
    always_ff @(posedge clk) begin
        if (core_reset) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= frame_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_sector <= emit ? sector : 5'd0;
        out_data <= combined;
    end

endmodule
