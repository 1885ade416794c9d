// Kerria-ICU, the inner/outer station coincidence unit. A sector frame of 24 segments and
// six candidates can enter every cycle. Each candidate lane reads its search window, tests
// all segments against it, keeps its best two, settles shared segments with the other lanes
// and reads pT code and quality from its own table; the combined candidates leave 10 cycles
// after the frame arrived. Tables and counters are reached over AXI4-Lite through icu_control.
module kerria_icu
    import icu_pkg::*;
#(
    parameter int LANES = 5
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       s_axi_aclk,
    input  logic                       s_axi_aresetn,

    input  logic                       seg_valid,
    input  logic [4:0]                 seg_sector,
    input  logic [32*SEGMENTS-1:0]     seg_data,
    input  logic [32*CANDIDATES-1:0]   cand_data,

    output logic                       out_valid,
    output logic [4:0]                 out_sector,
    output logic [32*CANDIDATES-1:0]   out_data,

    input  logic [15:0]                s_axi_awaddr,
    input  logic                       s_axi_awvalid,
    output logic                       s_axi_awready,
    input  logic [31:0]                s_axi_wdata,
    input  logic [3:0]                 s_axi_wstrb,
    input  logic                       s_axi_wvalid,
    output logic                       s_axi_wready,
    output logic [1:0]                 s_axi_bresp,
    output logic                       s_axi_bvalid,
    input  logic                       s_axi_bready,
    input  logic [15:0]                s_axi_araddr,
    input  logic                       s_axi_arvalid,
    output logic                       s_axi_arready,
    output logic [31:0]                s_axi_rdata,
    output logic [1:0]                 s_axi_rresp,
    output logic                       s_axi_rvalid,
    input  logic                       s_axi_rready,

    input  logic                       scan_en,
    input  logic                       test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]                scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]                scan_out
);

    // Scan chains are stitched in layout
    assign scan_out = 16'd0;

    // Reset synchronizers, one per reset and domain
    logic core_reset;
    logic core_axi_reset;
    logic axi_reset;
    logic axi_core_reset;

    icu_reset_sync u_core_reset_sync (
        .clk       (clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .reset     (core_reset)
    );

    icu_reset_sync u_core_axi_reset_sync (
        .clk       (clk),
        .arst_n    (s_axi_aresetn),
        .test_mode (test_mode),
        .reset     (core_axi_reset)
    );

    icu_reset_sync u_axi_reset_sync (
        .clk       (s_axi_aclk),
        .arst_n    (s_axi_aresetn),
        .test_mode (test_mode),
        .reset     (axi_reset)
    );

    icu_reset_sync u_axi_core_reset_sync (
        .clk       (s_axi_aclk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .reset     (axi_core_reset)
    );

    // Control group
    logic                load_mode;
    logic                load_ready;
    logic                pipe_busy;
    logic                tbl_ce;
    logic                tbl_we;
    logic                tbl_pt;
    logic [7:0]          tbl_addr;
    logic [63:0]         tbl_wdata;
    logic [64*LANES-1:0] window_rdata;
    logic [64*LANES-1:0] pt_rdata;
    logic [2:0]          beyond_inc;
    logic [2:0]          conflict_inc;
    logic                drop_inc;

    icu_control #(
        .LANES (LANES)
    ) u_control (
        .clk            (clk),
        .s_axi_aclk     (s_axi_aclk),
        .core_reset     (core_reset),
        .core_axi_reset (core_axi_reset),
        .axi_reset      (axi_reset),
        .axi_core_reset (axi_core_reset),
        .scan_en        (scan_en),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .load_mode      (load_mode),
        .pipe_busy      (pipe_busy),
        .load_ready     (load_ready),
        .tbl_ce         (tbl_ce),
        .tbl_we         (tbl_we),
        .tbl_pt         (tbl_pt),
        .tbl_addr       (tbl_addr),
        .tbl_wdata      (tbl_wdata),
        .window_rdata   (window_rdata),
        .pt_rdata       (pt_rdata),
        .beyond_inc     (beyond_inc),
        .conflict_inc   (conflict_inc),
        .drop_inc       (drop_inc)
    );

    // IN: port registers and segment delay
    logic                                seg_valid_in;
    logic [4:0]                          sector_in;
    candidate_info_t [CANDIDATES-1:0]    candidate_in;
    segment_t [SEGMENTS-1:0]             segment_win;
    logic [SEGMENTS-1:0][3:0]            quality_mb;
    logic [GROUPS-1:0][GROUP_PAIRS-1:0]  quality_higher_mb;
    logic [GROUPS-1:0][GROUP_PAIRS-1:0]  quality_equal_mb;

    icu_input_stage u_input (
        .clk               (clk),
        .seg_valid         (seg_valid),
        .seg_sector        (seg_sector),
        .seg_data          (seg_data),
        .cand_data         (cand_data),
        .seg_valid_in      (seg_valid_in),
        .sector_in         (sector_in),
        .candidate_in      (candidate_in),
        .segment_win       (segment_win),
        .quality_mb        (quality_mb),
        .quality_higher_mb (quality_higher_mb),
        .quality_equal_mb  (quality_equal_mb)
    );

    // Frame acceptance: a frame is taken only outside core reset and load mode
    logic             accepting;
    logic             dropping;
    logic             in_valid;
    logic [LANES-1:0] lane_request;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            accepting <= 1'b0;
            dropping <= 1'b0;
            drop_inc <= 1'b0;
        end else begin
            accepting <= ~load_mode;
            dropping <= load_mode;
            drop_inc <= seg_valid_in & dropping;
        end
    end

    assign in_valid = seg_valid_in & accepting;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_request
        assign lane_request[lane] = in_valid & candidate_in[lane].valid;
    end

    // Frame and lane valid bits, WRD to PRD
    logic [STAGE_PRD:STAGE_WRD]             frame_valid;
    logic [STAGE_PRD:STAGE_WRD][LANES-1:0]  lane_valid;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            frame_valid <= '0;
            lane_valid <= '0;
        end else begin
            frame_valid <= {frame_valid[STAGE_PRD-1:STAGE_WRD], in_valid};
            lane_valid <= {lane_valid[STAGE_PRD-1:STAGE_WRD], lane_request};
        end
    end

    assign pipe_busy = in_valid | (|frame_valid) | out_valid;

    // Sector and candidate fields, WRD to PRD
    logic [STAGE_PRD:STAGE_WRD][4:0]                           sector;
    candidate_info_t [STAGE_PRD:STAGE_WRD][CANDIDATES-1:0]     candidate;

    always_ff @(posedge clk) begin
        sector <= {sector[STAGE_PRD-1:STAGE_WRD], sector_in};
        candidate <= {candidate[STAGE_PRD-1:STAGE_WRD], candidate_in};
    end

    // Lane array
    choice_t [LANES-1:0]      best;
    choice_t [LANES-1:0]      second;
    logic [LANES-1:0][2:0]    row_class_sb;
    lane_result_t [LANES-1:0] lane_result;
    lane_output_t [LANES-1:0] lane_output;
    logic [LANES-1:0]         entry_half;
    logic [LANES-1:0][4:0]    pt_code;
    logic [LANES-1:0][2:0]    pt_quality;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        // Clock gates, each enabled by the lane's valid bit of the stage before
        logic clk_win;
        logic clk_ma;
        logic clk_mb;
        logic clk_sa;
        logic clk_sb;

        icu_clock_gate u_gate_win (
            .clk     (clk),
            .enable  (lane_valid[STAGE_WRD][lane]),
            .scan_en (scan_en),
            .gclk    (clk_win)
        );

        icu_clock_gate u_gate_ma (
            .clk     (clk),
            .enable  (lane_valid[STAGE_WIN][lane]),
            .scan_en (scan_en),
            .gclk    (clk_ma)
        );

        icu_clock_gate u_gate_mb (
            .clk     (clk),
            .enable  (lane_valid[STAGE_MA][lane]),
            .scan_en (scan_en),
            .gclk    (clk_mb)
        );

        icu_clock_gate u_gate_sa (
            .clk     (clk),
            .enable  (lane_valid[STAGE_MB][lane]),
            .scan_en (scan_en),
            .gclk    (clk_sa)
        );

        icu_clock_gate u_gate_sb (
            .clk     (clk),
            .enable  (lane_valid[STAGE_SA][lane]),
            .scan_en (scan_en),
            .gclk    (clk_sb)
        );

        // Window lookup, WRD and WIN
        window_bounds_t bounds;
        logic [6:0]     bend_limit_win;
        logic [2:0]     row_class_win;

        icu_window_lookup u_window (
            .clk           (clk),
            .clk_window    (clk_win),
            .load_ready    (load_ready),
            .table_ce      (tbl_ce & ~tbl_pt),
            .table_we      (tbl_we),
            .table_address (tbl_addr),
            .table_wdata   (tbl_wdata),
            .table_rdata   (window_rdata[64*lane +: 64]),
            .lookup_enable (lane_request[lane]),
            .lookup_roi    (candidate_in[lane].roi),
            .bounds        (bounds),
            .bend_limit    (bend_limit_win),
            .row_class     (row_class_win)
        );

        // Lane fields carried beside the match and selection registers
        logic [6:0] bend_limit_ma;
        logic [2:0] row_class_ma;
        logic [2:0] row_class_mb;
        logic [2:0] row_class_sa;
        logic [2:0] row_class_lane_sb;

        always_ff @(posedge clk_ma) begin
            bend_limit_ma <= bend_limit_win;
            row_class_ma <= row_class_win;
        end

        always_ff @(posedge clk_mb) begin
            row_class_mb <= row_class_ma;
        end

        always_ff @(posedge clk_sa) begin
            row_class_sa <= row_class_mb;
        end

        always_ff @(posedge clk_sb) begin
            row_class_lane_sb <= row_class_sa;
        end

        assign row_class_sb[lane] = row_class_lane_sb;

        // Match cells, MA and MB
        match_result_t [SEGMENTS-1:0] match_result;

        for (genvar k = 0; k < SEGMENTS; k++) begin : g_cell
            icu_match_cell u_cell (
                .clk_ma        (clk_ma),
                .clk_mb        (clk_mb),
                .segment_valid (segment_win[k].valid),
                .segment_phi   (segment_win[k].phi),
                .segment_eta   (segment_win[k].eta),
                .segment_bend  (segment_win[k].bend),
                .bounds        (bounds),
                .bend_limit    (bend_limit_ma),
                .result        (match_result[k])
            );
        end

        // Selection, SA and SB
        icu_select_top2 u_select (
            .clk_sa         (clk_sa),
            .clk_sb         (clk_sb),
            .result         (match_result),
            .quality        (quality_mb),
            .quality_higher (quality_higher_mb),
            .quality_equal  (quality_equal_mb),
            .best           (best[lane]),
            .second         (second[lane])
        );

        // pT lookup, PRD
        icu_pt_lookup u_pt (
            .clk            (clk),
            .load_ready     (load_ready),
            .table_ce       (tbl_ce & tbl_pt),
            .table_we       (tbl_we),
            .table_address  (tbl_addr),
            .table_wdata    (tbl_wdata),
            .table_rdata    (pt_rdata[64*lane +: 64]),
            .lookup_enable  (lane_result[lane].matched),
            .lookup_address (lane_result[lane].entry[8:1]),
            .entry_half     (entry_half[lane]),
            .pt_class       (candidate[STAGE_PRD][lane].pt_class),
            .pt_code        (pt_code[lane]),
            .pt_quality     (pt_quality[lane])
        );
    end

    // AR: arbitration
    icu_arbiter #(
        .LANES (LANES)
    ) u_arbiter (
        .clk          (clk),
        .core_reset   (core_reset),
        .lane_valid   (lane_valid[STAGE_SB]),
        .best         (best),
        .second       (second),
        .row_class    (row_class_sb),
        .lane_result  (lane_result),
        .conflict_inc (conflict_inc)
    );

    // Candidates beyond the lane count, counted with the arbitration of their frame
    logic [2:0] beyond_next;

    always_comb begin
        beyond_next = 3'd0;
        for (int j = LANES; j < CANDIDATES; j++) begin
            beyond_next = beyond_next + {2'd0, frame_valid[STAGE_SB] & candidate[STAGE_SB][j].valid};
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            beyond_inc <= 3'd0;
        end else begin
            beyond_inc <= beyond_next;
        end
    end

    // PRD: lane results beside the pT read
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            lane_output[lane].matched <= lane_result[lane].matched;
            lane_output[lane].second_used <= lane_result[lane].second_used;
            lane_output[lane].index <= lane_result[lane].index;
            entry_half[lane] <= lane_result[lane].entry[0];
        end
    end

    // OUT: format and output registers
    icu_output_stage #(
        .LANES (LANES)
    ) u_output (
        .clk         (clk),
        .core_reset  (core_reset),
        .frame_valid (frame_valid[STAGE_PRD]),
        .sector      (sector[STAGE_PRD]),
        .candidate   (candidate[STAGE_PRD]),
        .lane_valid  (lane_valid[STAGE_PRD]),
        .lane_output (lane_output),
        .pt_code     (pt_code),
        .pt_quality  (pt_quality),
        .out_valid   (out_valid),
        .out_sector  (out_sector),
        .out_data    (out_data)
    );

endmodule
