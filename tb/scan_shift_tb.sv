// Scan shift through every chain of a kerria_icu netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 32;
  localparam int REPORTED_POSITIONS = 4;

  // Ports
  logic clk = 1'b0;
  logic rst_n;
  logic s_axi_aclk = 1'b0;
  logic s_axi_aresetn;
  logic seg_valid;
  logic [4:0] seg_sector;
  logic [767:0] seg_data;
  logic [191:0] cand_data;
  wire out_valid;
  wire [4:0] out_sector;
  wire [191:0] out_data;
  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  // Drives the pins that scan_en masks, where the simulated netlist is cut down to the scan path
  logic scan_noise;

  kerria_icu dut (.*);

  // Shift clocks, both at 10 ns with rising edges aligned
  always #5 begin
    clk = ~clk;
    s_axi_aclk = ~s_axi_aclk;
  end

  // QN of every scan flop of the netlist: flop_qn[FLOPS], filled by sample_flops()
  `include "scan_taps.svh"

  // Chain list: lengths and, for each position from scan_in on, the flop's tap (-1 when not in the netlist)
  int length [CHAINS];
  int first_position [CHAINS];
  int tap_of [];
  int longest;

  // Inputs and observations per chain and edge
  bit stream [CHAINS][];
  bit observed [CHAINS][];
  bit flop_wrong [];
  int flop_errors [];
  int edges;
  int flush_edges;

  task automatic read_chains(input string path);
    int file;
    int items;
    int index;
    int total;
    int tap;
    string heading;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open chain map %s", path);
      $finish;
    end
    items = $fgets(heading, file);
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      items = $fscanf(file, "%d %d", index, length[chain]);
      if (items != 2 || index != chain) begin
        $display("ERROR chain map %s is malformed at chain %0d", path, chain);
        $finish;
      end
      first_position[chain] = total;
      total += length[chain];
    end
    tap_of = new[total];
    for (int position = 0; position < total; position++) begin
      items = $fscanf(file, "%d", tap);
      if (items != 1) begin
        $display("ERROR chain map %s holds fewer than %0d taps", path, total);
        $finish;
      end
      tap_of[position] = tap;
    end
    $fclose(file);
  endtask

  // Input sequence: zeros to flush, then a pattern of the chain's length plus the margin, then zeros.
  // The pattern's first bit is forced to one so that its arrival at scan_out marks the chain length.
  task automatic build_streams(input int unsigned seed);
    int unsigned state;
    longest = 0;
    foreach (length[chain])
      if (length[chain] > longest)
        longest = length[chain];
    flush_edges = longest + MARGIN;
    edges = flush_edges + 2 * longest + 3 * MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[edges];
      observed[chain] = new[edges + 1];
      state = seed ^ (32'h9E37_79B9 * (chain + 1));
      if (state == 0)
        state = 1;
      for (int bit_index = 0; bit_index < length[chain] + MARGIN; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain][flush_edges + bit_index] = bit_index == 0 ? 1'b1 : state[0];
      end
    end
  endtask

  // While the pattern fills a whole chain, QN of position p after edge e is the input bit of
  // edge e - p, inverted for even p. The margin gives each flop a window of unique bits.
  function automatic bit filled(input int chain, input int edge_number);
    return edge_number >= flush_edges + length[chain] && edge_number <= flush_edges + length[chain] + MARGIN;
  endfunction

  task automatic check_flops(input int edge_number);
    int position;
    int tap;
    bit expected;
    bit sampled;
    sampled = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!filled(chain, edge_number))
        continue;
      if (!sampled)
        sample_flops();
      sampled = 1'b1;
      for (int offset = 0; offset < length[chain]; offset++) begin
        position = first_position[chain] + offset;
        tap = tap_of[position];
        if (tap < 0)
          continue;
        expected = stream[chain][edge_number - 1 - offset] ^ !offset[0];
        if (flop_qn[tap] != expected) begin
          flop_wrong[position] = 1'b1;
          flop_errors[position]++;
        end
      end
    end
  endtask

  task automatic report_chain(input int chain);
    int listed;
    int measured;
    int output_errors;
    int compared;
    int flops_wrong;
    bit flush_value;
    bit expected;
    string positions;
    listed = length[chain];

    // Arrival of the first pattern bit, measured against the flushed output value
    flush_value = observed[chain][flush_edges];
    measured = -1;
    for (int edge_number = flush_edges + 1; edge_number <= edges; edge_number++)
      if (observed[chain][edge_number] != flush_value) begin
        measured = edge_number - flush_edges;
        break;
      end

    // scan_out against the input delayed by the listed length, inverted for an odd length
    output_errors = 0;
    compared = 0;
    for (int edge_number = listed; edge_number <= edges; edge_number++) begin
      expected = stream[chain][edge_number - listed] ^ listed[0];
      compared++;
      if (observed[chain][edge_number] != expected)
        output_errors++;
    end

    flops_wrong = 0;
    positions = "";
    for (int offset = 0; offset < listed; offset++)
      if (flop_wrong[first_position[chain] + offset]) begin
        if (flops_wrong < REPORTED_POSITIONS)
          positions = {positions, $sformatf(" %0d:%0d", offset, flop_errors[first_position[chain] + offset])};
        flops_wrong++;
      end

    $display("CHAIN %0d listed %0d measured %0d inversion %0d output_errors %0d compared %0d flops_wrong %0d positions%s",
             chain, listed, measured, flush_value, output_errors, compared, flops_wrong, positions);
  endtask

  initial begin
    string chain_map;
    int unsigned seed;
    int unsigned noise;
    if (!$value$plusargs("chains=%s", chain_map)) begin
      $display("ERROR no +chains=FILE");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    read_chains(chain_map);
    build_streams(seed);
    flop_wrong = new[tap_of.size()];
    flop_errors = new[tap_of.size()];

    // Shift mode with both resets released
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    seg_valid = 1'b0;
    seg_sector = '0;
    seg_data = '0;
    cand_data = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;

    // Inputs change and outputs are sampled at the falling edge
    noise = seed | 1;
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][edge_number - 1];
      noise ^= noise << 13;
      noise ^= noise >> 17;
      noise ^= noise << 5;
      scan_noise = noise[0];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][edge_number] = scan_out[chain];
      check_flops(edge_number);
    end

    $display("EDGES %0d flush %0d flops %0d", edges, flush_edges, FLOPS);
    for (int chain = 0; chain < CHAINS; chain++)
      report_chain(chain);
    $display("DONE");
    $finish;
  end

endmodule
