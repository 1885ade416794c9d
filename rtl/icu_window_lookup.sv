// One lane's window table and WIN register. The SRAM is read at the candidate's roi, and
// everything the match cells need that depends only on the window is computed from the
// SRAM output before the WIN register, so the cells compare instead of subtract.
module icu_window_lookup
    import icu_pkg::*;
(
    input  logic           clk,
    input  logic           clk_window,

    input  logic           load_ready,
    input  logic           table_ce,
    input  logic           table_we,
    input  logic [7:0]     table_address,
    input  logic [63:0]    table_wdata,
    output logic [63:0]    table_rdata,

    input  logic           lookup_enable,
    input  logic [7:0]     lookup_roi,

    output window_bounds_t bounds,
    output logic [6:0]     bend_limit,
    output logic [2:0]     row_class
);

    // SRAM port, owned by the loader while load_ready is high
    logic       sram_ce;
    logic       sram_we;
    logic [7:0] sram_address;

    assign sram_ce = load_ready ? table_ce : lookup_enable;
    assign sram_we = load_ready & table_ce & table_we;
    assign sram_address = load_ready ? table_address : lookup_roi;

    icu_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (sram_ce),
        .we    (sram_we),
        .addr  (sram_address),
        .wdata (table_wdata),
        .rdata (table_rdata)
    );

    // Window bounds
    /* verilator lint_off UNUSEDSIGNAL */
    window_entry_t  entry;
    /* verilator lint_on UNUSEDSIGNAL */
    window_bounds_t bounds_next;

    assign entry = table_rdata;

    always_comb begin
        bounds_next.enable = entry.enable;
        bounds_next.phi_low = {1'b0, entry.phi_center} - {5'd0, entry.phi_half};
        bounds_next.phi_high = {1'b0, entry.phi_center} + {5'd0, entry.phi_half};
        bounds_next.phi_center = entry.phi_center[8:0];
        bounds_next.eta_low = {1'b0, entry.eta_center} - {2'd0, entry.eta_half};
        bounds_next.eta_high = {1'b0, entry.eta_center} + {2'd0, entry.eta_half};
        bounds_next.eta_center = entry.eta_center;
        bounds_next.slope_shift = entry.slope_shift;
        bounds_next.shift_mask = ~(7'h7f << entry.slope_shift);
        bounds_next.phi_center_masked = entry.phi_center[6:0] & bounds_next.shift_mask;
        bounds_next.bend_offset = 10'(entry.phi_center >> entry.slope_shift)
                                - {{2{entry.bend_center[7]}}, entry.bend_center} + 10'd1;
    end

    // WIN register
    always_ff @(posedge clk_window) begin
        bounds <= bounds_next;
        bend_limit <= entry.bend_limit;
        row_class <= entry.row_class;
    end

endmodule
