// Shared-segment arbitration across the lanes. Every valid lane with a match claims its
// best segment, and a segment claimed by several lanes goes to the lowest score, ties to the
// lowest lane. A losing lane falls back to its second-best segment if no lane's best claims
// it, and fallbacks that meet on one segment are settled by the same rule. All index and
// score comparisons are made in parallel; the pT entry number of the winner is registered.
module icu_arbiter
    import icu_pkg::*;
#(
    parameter int LANES = 5
) (
    input  logic                        clk,
    input  logic                        core_reset,

    input  logic [LANES-1:0]            lane_valid,
    input  choice_t [LANES-1:0]         best,
    input  choice_t [LANES-1:0]         second,
    input  logic [LANES-1:0][2:0]       row_class,

    output lane_result_t [LANES-1:0]    lane_result,
    output logic [2:0]                  conflict_inc
);

    // Pairwise comparisons
    logic [LANES-1:0]            claim;
    logic [LANES-1:0][LANES-1:0] same_best;
    logic [LANES-1:0][LANES-1:0] second_on_best;
    logic [LANES-1:0][LANES-1:0] same_second;
    logic [LANES-1:0][LANES-1:0] keeps_best;
    logic [LANES-1:0][LANES-1:0] keeps_second;

    for (genvar i = 0; i < LANES; i++) begin : g_lane
        assign claim[i] = lane_valid[i] & best[i].valid;

        for (genvar j = 0; j < LANES; j++) begin : g_other
            assign second_on_best[i][j] = second[i].index == best[j].index;

            if (i == j) begin : g_self
                assign same_best[i][j] = 1'b0;
                assign same_second[i][j] = 1'b0;
                assign keeps_best[i][j] = 1'b1;
                assign keeps_second[i][j] = 1'b1;
            end else if (i < j) begin : g_lower
                assign same_best[i][j] = best[i].index == best[j].index;
                assign same_second[i][j] = second[i].index == second[j].index;
                assign keeps_best[i][j] = best[i].score <= best[j].score;
                assign keeps_second[i][j] = second[i].score <= second[j].score;
            end else begin : g_higher
                assign same_best[i][j] = same_best[j][i];
                assign same_second[i][j] = same_second[j][i];
                assign keeps_best[i][j] = ~keeps_best[j][i];
                assign keeps_second[i][j] = ~keeps_second[j][i];
            end
        end
    end

    // First round, fallback, second round
    logic [LANES-1:0] first_win;
    logic [LANES-1:0] first_lose;
    logic [LANES-1:0] fallback;
    logic [LANES-1:0] second_win;

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            logic second_taken;
            first_win[i] = claim[i];
            second_taken = 1'b0;
            for (int j = 0; j < LANES; j++) begin
                first_win[i] = first_win[i] & (~(claim[j] & same_best[i][j]) | keeps_best[i][j]);
                second_taken = second_taken | (claim[j] & second_on_best[i][j]);
            end
            first_lose[i] = claim[i] & ~first_win[i];
            fallback[i] = first_lose[i] & second[i].valid & ~second_taken;
        end

        for (int i = 0; i < LANES; i++) begin
            second_win[i] = fallback[i];
            for (int j = 0; j < LANES; j++) begin
                second_win[i] = second_win[i] & (~(fallback[j] & same_second[i][j]) | keeps_second[i][j]);
            end
        end
    end

    // Lane results and conflict count
    lane_result_t [LANES-1:0] result_next;
    logic [2:0]               conflict_next;

    always_comb begin
        conflict_next = 3'd0;
        for (int i = 0; i < LANES; i++) begin
            result_next[i].matched = first_win[i] | second_win[i];
            result_next[i].second_used = second_win[i];
            result_next[i].index = first_lose[i] ? second[i].index : best[i].index;
            result_next[i].entry = {row_class[i], first_lose[i] ? second[i].bucket : best[i].bucket};
            conflict_next = conflict_next + {2'd0, first_lose[i]};
        end
    end

    always_ff @(posedge clk) begin
        lane_result <= result_next;
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            conflict_inc <= 3'd0;
        end else begin
            conflict_inc <= conflict_next;
        end
    end

endmodule
