// AXI4-Lite slave of the control registers and tables (s_axi_aclk domain).
// One write and one read can be held at a time. Each accepted access is handed to the core
// domain as a command with a request toggle and comes back with the acknowledge toggle, one
// command at a time in order of acceptance, a write first when both became complete on the
// same edge. While the core reset is seen here, every access still waiting for its answer is
// answered once with SLVERR.
module icu_axi_slave (
    input  logic        s_axi_aclk,
    input  logic        axi_reset,
    input  logic        axi_core_reset,
    input  logic        scan_en,

    // Address bits [1:0] are ignored by the register map.
    // verilator lint_off UNUSEDSIGNAL
    input  logic [15:0] s_axi_awaddr,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [15:0] s_axi_araddr,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    output logic        command_request,
    output logic        command_write,
    output logic [13:0] write_address,
    output logic [31:0] write_data,
    output logic [3:0]  write_strobe,
    output logic [13:0] read_address,
    input  logic        command_acknowledge,
    input  logic [1:0]  response_code,
    input  logic [31:0] response_data
);

    localparam logic [1:0] RESP_SLVERR = 2'b10;

    logic aw_taken;
    logic w_taken;
    logic ar_taken;
    logic write_queued;
    logic write_sent;
    logic read_queued;
    logic read_sent;
    logic read_older;

    // Handshakes
    logic aw_fire;
    logic w_fire;
    logic ar_fire;
    logic b_fire;
    logic r_fire;

    assign aw_fire = s_axi_awvalid & s_axi_awready;
    assign w_fire = s_axi_wvalid & s_axi_wready;
    assign ar_fire = s_axi_arvalid & s_axi_arready;
    assign b_fire = s_axi_bvalid & s_axi_bready;
    assign r_fire = s_axi_rvalid & s_axi_rready;

    // A write is accepted on the edge that takes its second half
    logic new_write;
    logic new_read;

    assign new_write = (aw_fire & (w_fire | w_taken)) | (w_fire & aw_taken);
    assign new_read = ar_fire;

    // Channel ownership until the response completes
    logic aw_taken_next;
    logic w_taken_next;
    logic ar_taken_next;

    assign aw_taken_next = (aw_taken | aw_fire) & ~b_fire;
    assign w_taken_next = (w_taken | w_fire) & ~b_fire;
    assign ar_taken_next = (ar_taken | ar_fire) & ~r_fire;

    // Command hand-off
    logic acknowledged;
    logic write_done;
    logic read_done;
    logic dispatch_write;
    logic dispatch_read;

    assign acknowledged = command_acknowledge == command_request;
    assign write_done = write_sent & acknowledged;
    assign read_done = read_sent & acknowledged;
    assign dispatch_write = acknowledged & write_queued & ~(read_queued & read_older);
    assign dispatch_read = acknowledged & read_queued & ~(write_queued & ~read_older);

    // Answers
    logic write_error;
    logic read_error;
    logic write_answer;
    logic read_answer;

    assign write_error = axi_core_reset & (write_queued | write_sent | new_write);
    assign read_error = axi_core_reset & (read_queued | read_sent | new_read);
    assign write_answer = write_error | (~axi_core_reset & write_done);
    assign read_answer = read_error | (~axi_core_reset & read_done);

    // Control state
    always_ff @(posedge s_axi_aclk) begin
        if (axi_reset) begin
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= 2'b00;
            s_axi_rvalid <= 1'b0;
            s_axi_rresp <= 2'b00;
            aw_taken <= 1'b0;
            w_taken <= 1'b0;
            ar_taken <= 1'b0;
            write_queued <= 1'b0;
            write_sent <= 1'b0;
            read_queued <= 1'b0;
            read_sent <= 1'b0;
            read_older <= 1'b0;
            command_request <= 1'b0;
            command_write <= 1'b0;
        end else begin
            aw_taken <= aw_taken_next;
            w_taken <= w_taken_next;
            ar_taken <= ar_taken_next;
            s_axi_awready <= ~axi_core_reset & ~aw_taken_next;
            s_axi_wready <= ~axi_core_reset & ~w_taken_next;
            s_axi_arready <= ~axi_core_reset & ~ar_taken_next;

            if (new_write | new_read) begin
                read_older <= new_write & ~new_read & read_queued;
            end

            if (axi_core_reset) begin
                write_queued <= 1'b0;
                write_sent <= 1'b0;
                read_queued <= 1'b0;
                read_sent <= 1'b0;
                command_request <= 1'b0;
            end else begin
                write_queued <= (write_queued | new_write) & ~dispatch_write;
                write_sent <= (write_sent & ~write_done) | dispatch_write;
                read_queued <= (read_queued | new_read) & ~dispatch_read;
                read_sent <= (read_sent & ~read_done) | dispatch_read;
                command_request <= command_request ^ (dispatch_write | dispatch_read);
                if (dispatch_write | dispatch_read) begin
                    command_write <= dispatch_write;
                end
            end

            if (write_answer) begin
                s_axi_bvalid <= 1'b1;
                s_axi_bresp <= write_error ? RESP_SLVERR : response_code;
            end else if (b_fire) begin
                s_axi_bvalid <= 1'b0;
            end

            if (read_answer) begin
                s_axi_rvalid <= 1'b1;
                s_axi_rresp <= read_error ? RESP_SLVERR : response_code;
            end else if (r_fire) begin
                s_axi_rvalid <= 1'b0;
            end
        end
    end

    always_ff @(posedge s_axi_aclk) begin
        if (read_answer) begin
            s_axi_rdata <= read_error ? 32'd0 : response_data;
        end
    end

    // Holding registers, clocked only on accept
    logic write_address_clock;
    logic write_data_clock;
    logic read_address_clock;

    icu_clock_gate u_write_address_gate (
        .clk     (s_axi_aclk),
        .enable  (aw_fire),
        .scan_en (scan_en),
        .gclk    (write_address_clock)
    );

    icu_clock_gate u_write_data_gate (
        .clk     (s_axi_aclk),
        .enable  (w_fire),
        .scan_en (scan_en),
        .gclk    (write_data_clock)
    );

    icu_clock_gate u_read_address_gate (
        .clk     (s_axi_aclk),
        .enable  (ar_fire),
        .scan_en (scan_en),
        .gclk    (read_address_clock)
    );

    always_ff @(posedge write_address_clock) begin
        write_address <= s_axi_awaddr[15:2];
    end

    always_ff @(posedge write_data_clock) begin
        write_data <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
    end

    always_ff @(posedge read_address_clock) begin
        read_address <= s_axi_araddr[15:2];
    end

    // Toggle protocol
    a_single_command : assert property (@(posedge s_axi_aclk) disable iff (axi_reset)
        !(write_sent && read_sent));

endmodule
