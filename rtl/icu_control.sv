// Control group: AXI4-Lite slave, register file and table loader.
module icu_control #(
    parameter int LANES = 5
) (
    input  logic                clk,
    input  logic                s_axi_aclk,
    input  logic                core_reset,
    input  logic                core_axi_reset,
    input  logic                axi_reset,
    input  logic                axi_core_reset,
    input  logic                scan_en,

    input  logic [15:0]         s_axi_awaddr,
    input  logic                s_axi_awvalid,
    output logic                s_axi_awready,
    input  logic [31:0]         s_axi_wdata,
    input  logic [3:0]          s_axi_wstrb,
    input  logic                s_axi_wvalid,
    output logic                s_axi_wready,
    output logic [1:0]          s_axi_bresp,
    output logic                s_axi_bvalid,
    input  logic                s_axi_bready,
    input  logic [15:0]         s_axi_araddr,
    input  logic                s_axi_arvalid,
    output logic                s_axi_arready,
    output logic [31:0]         s_axi_rdata,
    output logic [1:0]          s_axi_rresp,
    output logic                s_axi_rvalid,
    input  logic                s_axi_rready,

    output logic                load_mode,
    input  logic                pipe_busy,
    output logic                load_ready,
    output logic                tbl_ce,
    output logic                tbl_we,
    output logic                tbl_pt,
    output logic [7:0]          tbl_addr,
    output logic [63:0]         tbl_wdata,
    input  logic [64*LANES-1:0] window_rdata,
    input  logic [64*LANES-1:0] pt_rdata,
    input  logic [2:0]          beyond_inc,
    input  logic [2:0]          conflict_inc,
    input  logic                drop_inc
);

    // AXI domain to core domain
    logic        command_request;
    logic        command_write;
    logic [13:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic [13:0] read_address;

    // Core domain to AXI domain
    logic        command_acknowledge;
    logic [1:0]  response_code;
    logic [31:0] response_data;

    // Register file to table loader
    logic        table_start;
    logic        table_pt;
    logic        table_write;
    logic [8:0]  table_index;
    logic [2:0]  read_lane;
    logic        table_done;
    logic [1:0]  table_response;
    logic [31:0] table_read_data;

    icu_axi_slave u_axi_slave (
        .s_axi_aclk          (s_axi_aclk),
        .axi_reset           (axi_reset),
        .axi_core_reset      (axi_core_reset),
        .scan_en             (scan_en),
        .s_axi_awaddr        (s_axi_awaddr),
        .s_axi_awvalid       (s_axi_awvalid),
        .s_axi_awready       (s_axi_awready),
        .s_axi_wdata         (s_axi_wdata),
        .s_axi_wstrb         (s_axi_wstrb),
        .s_axi_wvalid        (s_axi_wvalid),
        .s_axi_wready        (s_axi_wready),
        .s_axi_bresp         (s_axi_bresp),
        .s_axi_bvalid        (s_axi_bvalid),
        .s_axi_bready        (s_axi_bready),
        .s_axi_araddr        (s_axi_araddr),
        .s_axi_arvalid       (s_axi_arvalid),
        .s_axi_arready       (s_axi_arready),
        .s_axi_rdata         (s_axi_rdata),
        .s_axi_rresp         (s_axi_rresp),
        .s_axi_rvalid        (s_axi_rvalid),
        .s_axi_rready        (s_axi_rready),
        .command_request     (command_request),
        .command_write       (command_write),
        .write_address       (write_address),
        .write_data          (write_data),
        .write_strobe        (write_strobe),
        .read_address        (read_address),
        .command_acknowledge (command_acknowledge),
        .response_code       (response_code),
        .response_data       (response_data)
    );

    icu_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk                 (clk),
        .core_reset          (core_reset),
        .core_axi_reset      (core_axi_reset),
        .command_request     (command_request),
        .command_write       (command_write),
        .write_address       (write_address),
        .write_data          (write_data),
        .write_strobe        (write_strobe),
        .read_address        (read_address),
        .command_acknowledge (command_acknowledge),
        .response_code       (response_code),
        .response_data       (response_data),
        .pipe_busy           (pipe_busy),
        .beyond_inc          (beyond_inc),
        .conflict_inc        (conflict_inc),
        .drop_inc            (drop_inc),
        .load_mode           (load_mode),
        .load_ready          (load_ready),
        .read_lane           (read_lane),
        .table_start         (table_start),
        .table_pt            (table_pt),
        .table_write         (table_write),
        .table_index         (table_index),
        .table_done          (table_done),
        .table_response      (table_response),
        .table_read_data     (table_read_data)
    );

    icu_table_loader #(
        .LANES (LANES)
    ) u_table_loader (
        .clk             (clk),
        .core_reset      (core_reset),
        .core_axi_reset  (core_axi_reset),
        .table_start     (table_start),
        .table_pt        (table_pt),
        .table_write     (table_write),
        .table_index     (table_index),
        .write_data      (write_data),
        .write_strobe    (write_strobe),
        .read_lane       (read_lane),
        .load_ready      (load_ready),
        .table_done      (table_done),
        .table_response  (table_response),
        .table_read_data (table_read_data),
        .tbl_ce          (tbl_ce),
        .tbl_we          (tbl_we),
        .tbl_pt          (tbl_pt),
        .tbl_addr        (tbl_addr),
        .tbl_wdata       (tbl_wdata),
        .window_rdata    (window_rdata),
        .pt_rdata        (pt_rdata)
    );

endmodule
