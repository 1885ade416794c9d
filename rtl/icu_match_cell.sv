// One segment against one lane's window. MA does the position test, the eta and phi
// distances and the bend difference, MB the angle test, the match bit, the score and the
// pT buckets. The bend difference is built from phi >> slope_shift, a borrow bit and the
// window's precomputed bend_offset, so no subtraction waits for the shifter:
// floor((phi - phi_center) / 2^s) = (phi >> s) - (phi_center >> s) - borrow.
// Distances, bend difference and score use narrow arithmetic that is exact whenever the
// position test passes (|dphi| <= 255, |deta| <= 63), and they are only used then.
module icu_match_cell
    import icu_pkg::*;
(
    input  logic           clk_ma,
    input  logic           clk_mb,

    input  logic           segment_valid,
    input  logic [11:0]    segment_phi,
    input  logic [6:0]     segment_eta,
    input  logic [7:0]     segment_bend,
    input  window_bounds_t bounds,
    input  logic [6:0]     bend_limit,

    output match_result_t  result
);

    // Position test
    logic phi_inside;
    logic eta_inside;

    assign phi_inside = ($signed({2'b00, segment_phi}) >= $signed({bounds.phi_low[12], bounds.phi_low}))
                      & ({1'b0, segment_phi} <= bounds.phi_high);
    assign eta_inside = ($signed({2'b00, segment_eta}) >= $signed({bounds.eta_low[7], bounds.eta_low}))
                      & ({1'b0, segment_eta} <= bounds.eta_high);

    // Distances from the window center. A negative difference is negated as ~d + 1, and
    // for |dphi| >> 3 the +1 reaches bit 3 only when the low three bits of d are zero.
    logic [8:0] phi_difference;
    logic [6:0] eta_difference;
    logic [4:0] phi_distance;
    logic [5:0] eta_distance;

    assign phi_difference = segment_phi[8:0] - bounds.phi_center;
    assign eta_difference = segment_eta - bounds.eta_center;
    assign phi_distance = phi_difference[8] ? ~phi_difference[7:3] + {4'd0, phi_difference[2:0] == 3'd0}
                                            : phi_difference[7:3];
    assign eta_distance = eta_difference[6] ? ~eta_difference[5:0] + 6'd1 : eta_difference[5:0];

    // Bend difference, modulo 1024
    logic [9:0] phi_shifted;
    logic       shift_borrow;
    logic [9:0] bend_difference;

    assign phi_shifted = 10'(segment_phi >> bounds.slope_shift);
    assign shift_borrow = (segment_phi[6:0] & bounds.shift_mask) < bounds.phi_center_masked;
    assign bend_difference = {{2{segment_bend[7]}}, segment_bend} + bounds.bend_offset
                           + ~phi_shifted + {9'd0, shift_borrow};

    // MA register
    match_partial_t partial;

    always_ff @(posedge clk_ma) begin
        partial.position_ok <= segment_valid & bounds.enable & phi_inside & eta_inside;
        partial.phi_distance <= phi_distance;
        partial.eta_distance <= eta_distance;
        partial.bend_difference <= bend_difference;
    end

    // Angle test on the ones' complement magnitude: a negative difference has |d| = magnitude + 1
    logic       bend_negative;
    logic [9:0] bend_magnitude;
    logic       angle_ok;

    assign bend_negative = partial.bend_difference[9];
    assign bend_magnitude = partial.bend_difference ^ {10{bend_negative}};
    assign angle_ok = (bend_magnitude[9:7] == 3'd0)
                    & ((bend_magnitude[6:0] < bend_limit)
                       | (~bend_negative & (bend_magnitude[6:0] == bend_limit)));

    // Score and buckets
    logic [7:0] score;
    logic [1:0] eta_bucket;
    logic [3:0] phi_bucket;

    assign score = {3'd0, partial.phi_distance} + {2'd0, partial.eta_distance}
                 + bend_magnitude[7:0] + {7'd0, bend_negative};
    assign eta_bucket = {partial.eta_distance[5] | partial.eta_distance[4],
                         partial.eta_distance[5] | partial.eta_distance[3]};
    assign phi_bucket = partial.phi_distance[4:1];

    // MB register
    always_ff @(posedge clk_mb) begin
        result.match <= partial.position_ok & angle_ok;
        result.score <= score;
        result.bucket <= {eta_bucket, phi_bucket};
    end

endmodule
