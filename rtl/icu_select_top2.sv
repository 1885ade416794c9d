// Best and second-best matched segment of one lane. SA ranks each group of six segments
// from all 15 pairwise comparisons at once and registers the group's top two. SB ranks the
// four group bests against each other and each group second against the other bests, so
// the final pair also comes from one level of comparisons. The order is: matched first,
// then higher quality, lower score and lower index. Unmatched segments rank by index only,
// which keeps the order total, so exactly one entry comes out as best and one as second.
// Quality comparisons are lane independent and arrive precomputed.
module icu_select_top2
    import icu_pkg::*;
(
    input  logic                               clk_sa,
    input  logic                               clk_sb,

    input  match_result_t [SEGMENTS-1:0]       result,
    input  logic [SEGMENTS-1:0][3:0]           quality,
    input  logic [GROUPS-1:0][GROUP_PAIRS-1:0] quality_higher,
    input  logic [GROUPS-1:0][GROUP_PAIRS-1:0] quality_equal,

    output choice_t                            best,
    output choice_t                            second
);

    function automatic logic exactly_one(input logic [GROUP_SIZE-1:0] bits);
        logic seen;
        logic twice;
        seen = 1'b0;
        twice = 1'b0;
        for (int b = 0; b < GROUP_SIZE; b++) begin
            twice = twice | (seen & bits[b]);
            seen = seen | bits[b];
        end
        return seen & ~twice;
    endfunction

    // SA: rank inside each group
    selection_t [GROUPS-1:0] group_best;
    selection_t [GROUPS-1:0] group_second;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        selection_t [GROUP_SIZE-1:0]                 entry;
        logic [GROUP_SIZE-1:0][GROUP_SIZE-1:0]       above;
        logic [GROUP_SIZE-1:0]                       pick_best;
        logic [GROUP_SIZE-1:0]                       pick_second;
        logic [SELECTION_BITS-1:0]                   best_bits;
        logic [SELECTION_BITS-1:0]                   second_bits;

        for (genvar a = 0; a < GROUP_SIZE; a++) begin : g_entry
            localparam int SEGMENT = g * GROUP_SIZE + a;

            assign entry[a].valid = result[SEGMENT].match;
            assign entry[a].quality = quality[SEGMENT];
            assign entry[a].score = result[SEGMENT].score;
            assign entry[a].index = 5'(SEGMENT);
            assign entry[a].bucket = result[SEGMENT].bucket;

            assign above[a][a] = 1'b1;
            for (genvar b = a + 1; b < GROUP_SIZE; b++) begin : g_pair
                localparam int PAIR = pair_index(a, b);

                assign above[a][b] = ~result[g * GROUP_SIZE + b].match
                                   | (result[SEGMENT].match
                                      & (quality_higher[g][PAIR]
                                         | (quality_equal[g][PAIR]
                                            & (result[SEGMENT].score <= result[g * GROUP_SIZE + b].score))));
                assign above[b][a] = ~above[a][b];
            end
        end

        always_comb begin
            best_bits = '0;
            second_bits = '0;
            for (int a = 0; a < GROUP_SIZE; a++) begin
                logic [GROUP_SIZE-1:0] beaten_by;
                for (int b = 0; b < GROUP_SIZE; b++) begin
                    beaten_by[b] = ~above[a][b];
                end
                pick_best[a] = &above[a];
                pick_second[a] = exactly_one(beaten_by);
                best_bits = best_bits | (entry[a] & {SELECTION_BITS{pick_best[a]}});
                second_bits = second_bits | (entry[a] & {SELECTION_BITS{pick_second[a]}});
            end
        end

        always_ff @(posedge clk_sa) begin
            group_best[g] <= best_bits;
            group_second[g] <= second_bits;
        end
    end

    // SB: group bests against each other, group seconds against the other bests
    // rank key: higher quality, then lower score
    logic [GROUPS-1:0][11:0]      best_key;
    logic [GROUPS-1:0][11:0]      second_key;
    choice_t [GROUPS-1:0]         best_choice;
    choice_t [GROUPS-1:0]         second_choice;

    for (genvar g = 0; g < GROUPS; g++) begin : g_key
        assign best_key[g] = {group_best[g].quality, ~group_best[g].score};
        assign second_key[g] = {group_second[g].quality, ~group_second[g].score};
        assign best_choice[g] = {group_best[g].valid, group_best[g].score, group_best[g].index, group_best[g].bucket};
        assign second_choice[g] = {group_second[g].valid, group_second[g].score, group_second[g].index, group_second[g].bucket};
    end

    logic [GROUPS-1:0][GROUPS-1:0] best_above;
    logic [GROUPS-1:0][GROUPS-1:0] second_above;

    for (genvar g = 0; g < GROUPS; g++) begin : g_merge
        for (genvar h = 0; h < GROUPS; h++) begin : g_other
            if (g == h) begin : g_self
                assign best_above[g][h] = 1'b1;
                assign second_above[g][h] = 1'b1;
            end else if (g < h) begin : g_lower
                // group g holds the lower segment indices, so it wins ties
                assign best_above[g][h] = ~group_best[h].valid
                                        | (group_best[g].valid & (best_key[g] >= best_key[h]));
                assign second_above[g][h] = ~group_best[h].valid
                                          | (group_second[g].valid & (second_key[g] >= best_key[h]));
            end else begin : g_higher
                assign best_above[g][h] = ~best_above[h][g];
                assign second_above[g][h] = group_second[g].valid
                                          & (~group_best[h].valid | (second_key[g] > best_key[h]));
            end
        end
    end

    logic [GROUPS-1:0]      pick_best;
    logic [GROUPS-1:0]      pick_best_as_second;
    logic [GROUPS-1:0]      pick_second_as_second;
    logic [CHOICE_BITS-1:0] best_bits;
    logic [CHOICE_BITS-1:0] second_bits;

    always_comb begin
        best_bits = '0;
        second_bits = '0;
        for (int h = 0; h < GROUPS; h++) begin
            logic [GROUP_SIZE-1:0] beaten_by;
            logic                  second_beats;
            beaten_by = '0;
            second_beats = 1'b0;
            for (int k = 0; k < GROUPS; k++) begin
                if (k != h) begin
                    beaten_by[k] = best_above[k][h];
                    second_beats = second_beats | second_above[k][h];
                end
            end
            pick_best[h] = &best_above[h];
            pick_best_as_second[h] = exactly_one(beaten_by) & ~second_beats;
            pick_second_as_second[h] = pick_best[h] & (&second_above[h]);
            best_bits = best_bits
                      | (best_choice[h] & {CHOICE_BITS{pick_best[h]}});
            second_bits = second_bits
                        | (best_choice[h] & {CHOICE_BITS{pick_best_as_second[h]}})
                        | (second_choice[h] & {CHOICE_BITS{pick_second_as_second[h]}});
        end
    end

    // SB register
    always_ff @(posedge clk_sb) begin
        best <= best_bits;
        second <= second_bits;
    end

endmodule
