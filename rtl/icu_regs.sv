// Register side of the core-domain command executor: CTRL, STATUS, the three counters and
// the address decode. A command starts when the request toggle from the AXI domain differs
// from our acknowledge toggle. The first cycle registers the decoded address, the second
// executes a register access or starts the table loader, and the answer is registered
// together with the acknowledge toggle.
module icu_regs #(
    parameter int LANES = 5
) (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        core_axi_reset,

    input  logic        command_request,
    input  logic        command_write,
    input  logic [13:0] write_address,
    input  logic [31:0] write_data,
    input  logic [3:0]  write_strobe,
    input  logic [13:0] read_address,
    output logic        command_acknowledge,
    output logic [1:0]  response_code,
    output logic [31:0] response_data,

    input  logic        pipe_busy,
    input  logic [2:0]  beyond_inc,
    input  logic [2:0]  conflict_inc,
    input  logic        drop_inc,
    output logic        load_mode,
    output logic        load_ready,
    output logic [2:0]  read_lane,

    output logic        table_start,
    output logic        table_pt,
    output logic        table_write,
    output logic [8:0]  table_index,
    input  logic        table_done,
    input  logic [1:0]  table_response,
    input  logic [31:0] table_read_data
);

    localparam logic [1:0] RESP_OKAY = 2'b00;
    localparam logic [1:0] RESP_DECERR = 2'b11;

    function automatic logic [31:0] merge_bytes(input logic [31:0] current,
                                                input logic [31:0] written,
                                                input logic [3:0] strobe);
        logic [31:0] merged;
        for (int b = 0; b < 4; b++) begin
            merged[8*b +: 8] = strobe[b] ? written[8*b +: 8] : current[8*b +: 8];
        end
        return merged;
    endfunction

    function automatic logic [31:0] saturating_add(input logic [31:0] count,
                                                   input logic [2:0] increment);
        logic [32:0] sum;
        sum = {1'b0, count} + {30'd0, increment};
        return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    endfunction

    logic command_reset;

    assign command_reset = core_reset | core_axi_reset;

    // Address decode, word address = byte address [15:2]
    logic [13:0] address;
    logic        register_page;
    logic        hit_ctrl;
    logic        hit_status;
    logic        hit_beyond;
    logic        hit_conflict;
    logic        hit_drop;
    logic        hit_window;
    logic        hit_pt;

    assign address = command_write ? write_address : read_address;
    assign register_page = address[13:3] == 11'd0;
    assign hit_ctrl = register_page & (address[2:0] == 3'd0);
    assign hit_status = register_page & (address[2:0] == 3'd1);
    assign hit_beyond = register_page & (address[2:0] == 3'd2);
    assign hit_conflict = register_page & (address[2:0] == 3'd3);
    assign hit_drop = register_page & (address[2:0] == 3'd4);
    assign hit_window = address[13:9] == 5'b01000;
    assign hit_pt = address[13:9] == 5'b10000;

    // Command sequencing
    logic busy;
    logic execute;
    logic start;
    logic finish;
    logic register_finish;

    assign start = (command_request != command_acknowledge) & ~busy;

    always_ff @(posedge clk) begin
        if (command_reset) begin
            busy <= 1'b0;
            execute <= 1'b0;
            command_acknowledge <= 1'b0;
        end else begin
            execute <= start;
            if (start) begin
                busy <= 1'b1;
            end else if (finish) begin
                busy <= 1'b0;
            end
            if (finish) begin
                command_acknowledge <= ~command_acknowledge;
            end
        end
    end

    // Decoded command
    logic select_ctrl;
    logic select_status;
    logic select_beyond;
    logic select_conflict;
    logic select_drop;
    logic select_window;
    logic select_pt;
    logic write_command;

    always_ff @(posedge clk) begin
        if (start) begin
            select_ctrl <= hit_ctrl;
            select_status <= hit_status;
            select_beyond <= hit_beyond;
            select_conflict <= hit_conflict;
            select_drop <= hit_drop;
            select_window <= hit_window;
            select_pt <= hit_pt;
            write_command <= command_write;
            table_index <= address[8:0];
        end
    end

    logic select_table;
    logic select_register;

    assign select_table = select_window | select_pt;
    assign select_register = select_ctrl | select_status | select_beyond | select_conflict | select_drop;
    assign table_start = execute & select_table;
    assign table_pt = select_pt;
    assign table_write = write_command;
    assign register_finish = execute & ~select_table;
    assign finish = register_finish | table_done;

    // Register writes
    logic register_write;
    logic ctrl_write;
    logic beyond_write;
    logic conflict_write;
    logic drop_write;

    assign register_write = execute & write_command;
    assign ctrl_write = register_write & select_ctrl;
    assign beyond_write = register_write & select_beyond;
    assign conflict_write = register_write & select_conflict;
    assign drop_write = register_write & select_drop;

    // CTRL and load-ready
    always_ff @(posedge clk) begin
        if (core_reset) begin
            load_mode <= 1'b0;
            read_lane <= 3'd0;
            load_ready <= 1'b0;
        end else begin
            if (ctrl_write & write_strobe[0]) begin
                load_mode <= write_data[0];
            end
            if (ctrl_write & write_strobe[1]) begin
                read_lane <= write_data[10:8];
            end
            load_ready <= load_mode & ~pipe_busy;
        end
    end

    // Saturating counters, a write beats the same cycle's increment
    logic [31:0] beyond_count;
    logic [31:0] conflict_count;
    logic [31:0] drop_count;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            beyond_count <= 32'd0;
            conflict_count <= 32'd0;
            drop_count <= 32'd0;
        end else begin
            if (beyond_write) begin
                beyond_count <= merge_bytes(beyond_count, write_data, write_strobe);
            end else begin
                beyond_count <= saturating_add(beyond_count, beyond_inc);
            end
            if (conflict_write) begin
                conflict_count <= merge_bytes(conflict_count, write_data, write_strobe);
            end else begin
                conflict_count <= saturating_add(conflict_count, conflict_inc);
            end
            if (drop_write) begin
                drop_count <= merge_bytes(drop_count, write_data, write_strobe);
            end else begin
                drop_count <= saturating_add(drop_count, {2'd0, drop_inc});
            end
        end
    end

    // Read data
    logic [31:0] ctrl_value;
    logic [31:0] status_value;
    logic [31:0] register_read_data;

    assign ctrl_value = {21'd0, read_lane, 7'd0, load_mode};
    assign status_value = {13'd0, 3'(LANES), 14'd0, pipe_busy, load_ready};
    assign register_read_data = ({32{select_ctrl}} & ctrl_value)
                              | ({32{select_status}} & status_value)
                              | ({32{select_beyond}} & beyond_count)
                              | ({32{select_conflict}} & conflict_count)
                              | ({32{select_drop}} & drop_count);

    // Answer, held until the next command finishes
    always_ff @(posedge clk) begin
        if (finish) begin
            if (table_done) begin
                response_code <= table_response;
                response_data <= table_read_data;
            end else begin
                response_code <= select_register ? RESP_OKAY : RESP_DECERR;
                response_data <= register_read_data;
            end
        end
    end

endmodule
