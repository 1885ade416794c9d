// Kerria-ICU datapath types and constants
package icu_pkg;

    localparam int SEGMENTS = 24;
    localparam int CANDIDATES = 6;

    // Selection groups of the first selection stage
    localparam int GROUP_SIZE = 6;
    localparam int GROUPS = SEGMENTS / GROUP_SIZE;
    localparam int GROUP_PAIRS = GROUP_SIZE * (GROUP_SIZE - 1) / 2;

    // Pipeline stages that carry valid bits, numbered by the clk edge that closes them
    localparam int STAGE_WRD = 2;
    localparam int STAGE_WIN = 3;
    localparam int STAGE_MA = 4;
    localparam int STAGE_MB = 5;
    localparam int STAGE_SA = 6;
    localparam int STAGE_SB = 7;
    localparam int STAGE_PRD = 9;

    // Inner-station segment, 32 bits
    typedef struct packed {
        logic        valid;
        logic [3:0]  quality;
        logic [7:0]  bend;
        logic [6:0]  eta;
        logic [11:0] phi;
    } segment_t;

    // Outer-station candidate fields that the unit uses
    typedef struct packed {
        logic       valid;
        logic       charge;
        logic [1:0] pt_class;
        logic [7:0] roi;
    } candidate_info_t;

    // Window table word
    typedef struct packed {
        logic [8:0]  reserved;
        logic        enable;
        logic [2:0]  row_class;
        logic [2:0]  slope_shift;
        logic [6:0]  bend_limit;
        logic [7:0]  bend_center;
        logic [5:0]  eta_half;
        logic [6:0]  eta_center;
        logic [7:0]  phi_half;
        logic [11:0] phi_center;
    } window_entry_t;

    // Window as the match cells use it (WIN register). phi_low and eta_low are two's
    // complement, bend_offset = (phi_center >> slope_shift) - bend_center + 1 modulo 1024.
    typedef struct packed {
        logic        enable;
        logic [12:0] phi_low;
        logic [12:0] phi_high;
        logic [8:0]  phi_center;
        logic [7:0]  eta_low;
        logic [7:0]  eta_high;
        logic [6:0]  eta_center;
        logic [2:0]  slope_shift;
        logic [6:0]  shift_mask;
        logic [6:0]  phi_center_masked;
        logic [9:0]  bend_offset;
    } window_bounds_t;

    // Match cell MA register
    typedef struct packed {
        logic       position_ok;
        logic [4:0] phi_distance;
        logic [5:0] eta_distance;
        logic [9:0] bend_difference;
    } match_partial_t;

    // Match cell MB register
    typedef struct packed {
        logic       match;
        logic [7:0] score;
        logic [5:0] bucket;
    } match_result_t;

    // Selection candidate inside the selection tree
    localparam int SELECTION_BITS = 24;
    typedef struct packed {
        logic       valid;
        logic [3:0] quality;
        logic [7:0] score;
        logic [4:0] index;
        logic [5:0] bucket;
    } selection_t;

    // Selection result handed to the arbiter
    localparam int CHOICE_BITS = 20;
    typedef struct packed {
        logic       valid;
        logic [7:0] score;
        logic [4:0] index;
        logic [5:0] bucket;
    } choice_t;

    // Arbitration result (AR register)
    typedef struct packed {
        logic       matched;
        logic       second_used;
        logic [4:0] index;
        logic [8:0] entry;
    } lane_result_t;

    // Lane result as the output stage uses it (PRD register)
    typedef struct packed {
        logic       matched;
        logic       second_used;
        logic [4:0] index;
    } lane_output_t;

    // Combined candidate, 32 bits
    typedef struct packed {
        logic       valid;
        logic [3:0] reserved;
        logic       matched;
        logic       beyond_lane;
        logic       second_used;
        logic [4:0] segment_index;
        logic       charge;
        logic [2:0] quality;
        logic [4:0] pt_code;
        logic [1:0] pt_class;
        logic [7:0] roi;
    } combined_t;

    // Position of the pair (first, second), first < second, in a group's pair list
    function automatic int pair_index(input int first, input int second);
        return first * (2 * GROUP_SIZE - first - 1) / 2 + second - first - 1;
    endfunction

endpackage
