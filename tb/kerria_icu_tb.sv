// Self-checking top-level testbench of kerria_icu

`timescale 1ns/1ps

module kerria_icu_tb;

  import icu_model_pkg::*;

  localparam int LATENCY = 10;
  localparam int SECTORS = 24;

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_BEYOND = 16'h0008;
  localparam logic [15:0] ADDR_CONFLICT = 16'h000C;
  localparam logic [15:0] ADDR_DROP = 16'h0010;
  localparam logic [15:0] WINDOW_BASE = 16'h4000;
  localparam logic [15:0] PT_BASE = 16'h8000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam int BEYOND = 0;
  localparam int CONFLICT = 1;
  localparam int DROP = 2;

  localparam int REGION_NONE = 0;
  localparam int REGION_CTRL = 1;
  localparam int REGION_STATUS = 2;
  localparam int REGION_COUNTER = 3;
  localparam int REGION_WINDOW = 4;
  localparam int REGION_PT = 5;

  // An access outstanding at a core reset must be answered within this many AXI edges of the assertion
  localparam int SLVERR_DEADLINE = 4;
  localparam int AXI_TIMEOUT_TICKS = 2000;
  localparam longint WATCHDOG_CYCLES = 400000;

  // Ports
  logic clk;
  logic rst_n;
  logic s_axi_aclk;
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

  kerria_icu dut (.*);

  // Clocks
  real period_ns;
  longint cycle;
  longint aclk_edges;

  initial begin
    period_ns = 0.98;
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("NOTE no +period_ns given, using %0.3f ns", period_ns);
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      s_axi_aclk = !s_axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    cycle = 0;
    aclk_edges = 0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge s_axi_aclk)
    aclk_edges <= aclk_edges + 1;

  event tick;

  typedef struct {
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
  } write_record_t;

  // Scoreboard
  typedef struct {
    longint out_cycle;
    longint drive_cycle;
    bit maybe;
    int group;
    logic [4:0] sector;
    logic [767:0] seg;
    logic [191:0] cand;
    logic [191:0] data;
    int conflict_inc;
    int beyond_inc;
  } expect_t;

  typedef struct {
    longint drive_cycle;
    bit dropped;
    int beyond_inc;
    int conflict_inc;
  } frame_log_t;

  // AXI master
  typedef struct {
    int id;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    longint not_before;
  } axi_item_t;

  // Frames
  typedef struct {
    logic [4:0] sector;
    logic [767:0] seg;
    logic [191:0] cand;
  } frame_t;

  typedef struct {
    int cand_percent;
    int seg_percent;
    int hit_percent;
    int boundary_percent;
    int quality_max;
    int roi_count;
    int beyond_percent;
  } profile_t;

  // Bench state and procedures sit in a class because Verilator inlines a module's tasks at every
  // call, which made the generated C++ too large to compile.
  class bench_t;

    // Input pin values; the module copies them to the ports after every falling clk edge
    logic pin_rst_n;
    logic pin_s_axi_aresetn;
    logic pin_seg_valid;
    logic [4:0] pin_seg_sector;
    logic [767:0] pin_seg_data;
    logic [191:0] pin_cand_data;
    logic [15:0] pin_s_axi_awaddr;
    logic pin_s_axi_awvalid;
    logic [31:0] pin_s_axi_wdata;
    logic [3:0] pin_s_axi_wstrb;
    logic pin_s_axi_wvalid;
    logic pin_s_axi_bready;
    logic [15:0] pin_s_axi_araddr;
    logic pin_s_axi_arvalid;
    logic pin_s_axi_rready;
    logic pin_scan_en;
    logic pin_test_mode;
    logic [15:0] pin_scan_in;

    // Random numbers, the same sequence in every simulator
    longint unsigned rng_state;

    function automatic logic [31:0] random32();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 7);
      rng_state = rng_state ^ (rng_state << 17);
      return rng_state[31:0] ^ rng_state[63:32];
    endfunction

    function automatic int random_range(int low, int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function automatic bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    // Errors
    int errors;
    string test_name;
    bit finishing;

    function automatic void fail(string message);
      errors++;
      if (errors <= 40)
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    // Model state
    int lanes;
    table_t window_model;
    table_t pt_model;
    logic [63:0] window_known [TABLE_WORDS];
    logic [63:0] pt_known [TABLE_WORDS];
    bit window_broadcast [TABLE_WORDS];
    bit pt_broadcast [TABLE_WORDS];
    logic ctrl_load;
    logic [2:0] ctrl_read_lane;
    bit model_load_ready;
    logic [31:0] counter_model [3];

    write_record_t uncertain_writes [$];

    function automatic int decode(logic [15:0] addr);
      if (addr[15:2] == 14'd0)
        return REGION_CTRL;
      if (addr[15:2] == 14'd1)
        return REGION_STATUS;
      if (addr[15:2] >= 14'd2 && addr[15:2] <= 14'd4)
        return REGION_COUNTER;
      if (addr >= 16'h4000 && addr <= 16'h47FF)
        return REGION_WINDOW;
      if (addr >= 16'h8000 && addr <= 16'h87FF)
        return REGION_PT;
      return REGION_NONE;
    endfunction

    function automatic logic [63:0] model_word(bit pt, int word);
      return pt ? pt_model[word] : window_model[word];
    endfunction

    function automatic logic [63:0] model_known(bit pt, int word);
      return pt ? pt_known[word] : window_known[word];
    endfunction

    function automatic void set_model_word(bit pt, int word, logic [63:0] value, logic [63:0] known);
      if (pt) begin
        pt_model[word] = value;
        pt_known[word] = known;
        pt_broadcast[word] = 1;
      end else begin
        window_model[word] = value;
        window_known[word] = known;
        window_broadcast[word] = 1;
      end
    endfunction

    function automatic logic [31:0] ctrl_value();
      logic [31:0] value;
      value = '0;
      value[0] = ctrl_load;
      value[10:8] = ctrl_read_lane;
      return value;
    endfunction

    function automatic void model_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb, output logic [1:0] resp);
      int region;
      region = decode(addr);
      resp = OKAY;
      case (region)
        REGION_NONE: resp = DECERR;
        REGION_CTRL: begin
          if (strb[0])
            ctrl_load = data[0];
          if (strb[1])
            ctrl_read_lane = data[10:8];
          if (!ctrl_load)
            model_load_ready = 0;
        end
        REGION_STATUS: ;
        REGION_COUNTER:
          counter_model[addr[4:2] - 2] = merge_bytes(counter_model[addr[4:2] - 2], data, strb);
        default: begin
          if (!model_load_ready) begin
            resp = SLVERR;
          end else begin
            bit pt;
            int word;
            int half;
            logic [63:0] value;
            logic [63:0] known;
            pt = region == REGION_PT;
            word = int'(addr[10:3]);
            half = int'(addr[2]);
            value = model_word(pt, word);
            known = model_known(pt, word);
            value[32*half +: 32] = merge_bytes(value[32*half +: 32], data, strb);
            known[32*half +: 32] = known[32*half +: 32] | strobe_mask(strb);
            set_model_word(pt, word, value, known);
          end
        end
      endcase
    endfunction

    // Expected read; mask marks the bits that the model knows
    function automatic void model_read(logic [15:0] addr, output logic [1:0] resp, output logic [31:0] data,
                                       output logic [31:0] mask);
      int region;
      region = decode(addr);
      resp = OKAY;
      data = '0;
      mask = '1;
      case (region)
        REGION_NONE: resp = DECERR;
        REGION_CTRL: data = ctrl_value();
        REGION_STATUS: begin
          data[18:16] = 3'(lanes);
          mask = ~32'h3;
        end
        REGION_COUNTER: data = counter_model[addr[4:2] - 2];
        default: begin
          if (!model_load_ready || int'(ctrl_read_lane) >= lanes) begin
            resp = SLVERR;
          end else begin
            bit pt;
            int half;
            pt = region == REGION_PT;
            half = int'(addr[2]);
            data = model_word(pt, int'(addr[10:3])) >> (32 * half);
            mask = model_known(pt, int'(addr[10:3])) >> (32 * half);
          end
        end
      endcase
    endfunction

    expect_t expect_queue [$];
    int frames_checked;
    int frames_dropped;
    int frames_expected_min;
    int max_latency_seen;
    bit scoreboard_armed;
    bit xcheck_armed;

    // load state for frames: 0 processed, 1 dropped, 2 decided by the CTRL.LOAD write of maybe_group
    int load_state;
    int maybe_group;
    bit maybe_entering;
    bit maybe_switched;
    int group_write_id [int];
    bit group_reported [int];

    frame_log_t frame_log [$];

    longint core_accept_from;
    longint last_accepted_drive;

    // steady window measurement
    bit measure_on;
    longint measure_first;
    longint measure_last;
    int measure_frames;
    longint probe_drive;
    bit probe_armed;
    int probe_latency;

    function automatic void describe_frame(expect_t e, logic [191:0] got);
      frame_result_t r;
      r = model_frame(e.seg, e.cand, window_model, pt_model, lanes);
      for (int j = 0; j < CANDIDATES; j++)
        if (e.data[32*j +: 32] !== got[32*j +: 32])
          $display("  candidate %0d: cand %h expected %h got %h | best v%0d i%0d s%0d q%0d second v%0d i%0d s%0d q%0d win1 %0d win2 %0d",
                   j, e.cand[32*j +: 32], e.data[32*j +: 32], got[32*j +: 32],
                   r.best[j].valid, r.best[j].index, r.best[j].score, r.best[j].quality,
                   r.second[j].valid, r.second[j].index, r.second[j].score, r.second[j].quality,
                   r.win1[j], r.win2[j]);
    endfunction

    function automatic void count_processed(expect_t e);
      counter_model[BEYOND] = saturating_add(counter_model[BEYOND], e.beyond_inc);
      counter_model[CONFLICT] = saturating_add(counter_model[CONFLICT], e.conflict_inc);
      frames_checked++;
      if (int'(cycle - e.drive_cycle) > max_latency_seen)
        max_latency_seen = int'(cycle - e.drive_cycle);
    endfunction

    function automatic void count_dropped();
      counter_model[DROP] = saturating_add(counter_model[DROP], 1);
      frames_dropped++;
    endfunction

    // LOAD applies at the 4th clk edge after the CTRL handshake, so a frame sampled at that edge
    // still sees the old value and one sampled at the 5th the new one.
    function automatic int maybe_fate(expect_t e, output longint offset);
      int id;
      int old_fate;
      old_fate = maybe_entering ? 0 : 1;
      id = group_write_id.exists(e.group) ? group_write_id[e.group] : -1;
      offset = -1000;
      if (id < 0 || axi_ready_cycle[id] == 0)
        return old_fate;
      offset = e.drive_cycle + 1 - axi_ready_cycle[id];
      return offset <= 4 ? old_fate : 1 - old_fate;
    endfunction

    function automatic void note_switch(expect_t e, longint offset, bit dropped);
      if ((dropped == maybe_entering) && !group_reported.exists(e.group)) begin
        group_reported[e.group] = 1;
        $display("NOTE LOAD=%0d first applied to the frame sampled %0d edges after the CTRL handshake",
                 maybe_entering, offset);
      end
    endfunction

    function automatic void check_outputs();
      expect_t e;
      bit have;
      int fate;
      longint offset;

      if (probe_armed && out_valid === 1'b1) begin
        probe_latency = int'(cycle - probe_drive);
        probe_armed = 0;
      end
      if (measure_on && out_valid === 1'b1) begin
        if (measure_frames == 0)
          measure_first = cycle;
        measure_last = cycle;
        measure_frames++;
      end

      if (!scoreboard_armed)
        return;

      while (expect_queue.size() != 0 && expect_queue[0].out_cycle < cycle) begin
        e = expect_queue.pop_front();
        fail($sformatf("frame driven in cycle %0d was not checked at cycle %0d", e.drive_cycle, e.out_cycle));
      end

      have = expect_queue.size() != 0 && expect_queue[0].out_cycle == cycle;
      if (have)
        e = expect_queue.pop_front();

      if (have && out_valid === 1'b1) begin
        if (out_sector !== e.sector || out_data !== e.data) begin
          fail($sformatf("frame driven in cycle %0d: sector %h data %h, expected sector %h data %h",
                         e.drive_cycle, out_sector, out_data, e.sector, e.data));
          describe_frame(e, out_data);
        end
        if (e.maybe) begin
          fate = maybe_fate(e, offset);
          if (fate == 1)
            fail($sformatf("frame driven in cycle %0d (%0d edges after the CTRL handshake) processed, expected dropped",
                           e.drive_cycle, offset));
          if (maybe_entering && maybe_switched && e.group == maybe_group)
            fail($sformatf("frame driven in cycle %0d processed after an earlier frame was dropped", e.drive_cycle));
          if (!maybe_entering && e.group == maybe_group)
            maybe_switched = 1;
          note_switch(e, offset, 0);
        end
        count_processed(e);
      end else if (have && e.maybe && out_valid === 1'b0 && out_sector === '0 && out_data === '0) begin
        fate = maybe_fate(e, offset);
        if (fate == 0)
          fail($sformatf("frame driven in cycle %0d (%0d edges after the CTRL handshake) dropped, expected processed",
                         e.drive_cycle, offset));
        if (!maybe_entering && maybe_switched && e.group == maybe_group)
          fail($sformatf("frame driven in cycle %0d dropped after an earlier frame was processed", e.drive_cycle));
        if (maybe_entering && e.group == maybe_group)
          maybe_switched = 1;
        note_switch(e, offset, 1);
        count_dropped();
      end else if (have) begin
        fail($sformatf("frame driven in cycle %0d: out_valid %b sector %h data %h, expected data %h",
                       e.drive_cycle, out_valid, out_sector, out_data, e.data));
      end else if (out_valid !== 1'b0 || out_sector !== '0 || out_data !== '0) begin
        fail($sformatf("no frame due: out_valid %b out_sector %h out_data %h", out_valid, out_sector, out_data));
      end
    endfunction

    axi_item_t aw_queue [$];
    axi_item_t w_queue [$];
    axi_item_t ar_queue [$];
    int write_order [$];
    int read_order [$];

    int axi_next_id;
    bit axi_is_write [int];
    bit axi_aw_ok [int];
    bit axi_w_ok [int];
    bit axi_done [int];
    bit axi_dropped [int];
    logic [1:0] axi_resp [int];
    logic [31:0] axi_data [int];
    longint axi_ready_edge [int];
    longint axi_presented [int];
    longint axi_slverr_from [int];
    write_record_t axi_write_record [int];
    logic [15:0] axi_read_addr [int];
    longint axi_ready_cycle [int];
    bit axi_isolated [int];
    int axi_pair [int];
    bit axi_timed [int];
    int axi_reset_epoch [int];
    int reset_epoch;

    int bready_mode;
    int rready_mode;
    bit axi_checks_armed;
    longint axi_block_start;
    longint axi_block_until;
    // at the first edge after an AXI reset falls, readies of dropped accesses are still low
    longint axi_unblocked_edge;
    bit prev_bvalid_held;
    logic [1:0] prev_bresp;
    bit prev_rvalid_held;
    logic [1:0] prev_rresp;
    logic [31:0] prev_rdata;
    bit axi_reset_seen;

    function automatic bit axi_any_reset();
      return pin_rst_n !== 1'b1 || pin_s_axi_aresetn !== 1'b1;
    endfunction

    // Response timing, for accesses that no reset or held READY disturbed
    function automatic int service_latency(int id);
      logic [15:0] addr;
      addr = axi_is_write[id] ? axi_write_record[id].addr : axi_read_addr[id];
      return axi_resp[id] === OKAY && decode(addr) >= REGION_WINDOW ? 4 : 3;
    endfunction

    function automatic void check_latency(int id);
      longint expected;
      int other;
      if (!axi_timed[id] || axi_slverr_from[id] != 0 || axi_reset_epoch[id] != reset_epoch)
        return;
      other = axi_pair[id];
      if (axi_isolated[id]) begin
        expected = axi_ready_edge[id] + service_latency(id) + 1;
      end else if (other >= 0 && axi_done[other] && axi_timed[other]) begin
        // the read of a pair follows the write's response by its own service time, whatever the write was
        expected = axi_presented[other] + (service_latency(id) == 4 ? 3 : 2);
      end else begin
        return;
      end
      if (axi_presented[id] != expected)
        fail($sformatf("%s %h: response at AXI edge %0d, expected %0d (ready at %0d)", axi_is_write[id] ? "write" : "read",
                       axi_is_write[id] ? axi_write_record[id].addr : axi_read_addr[id],
                       axi_presented[id] - 1, expected - 1, axi_ready_edge[id]));
    endfunction

    function automatic void mark_ready(int id, longint edge_no, bit other_busy, int pair);
      axi_ready_edge[id] = edge_no;
      axi_ready_cycle[id] = cycle + 1;
      axi_isolated[id] = !other_busy && pair < 0;
      axi_pair[id] = pair;
      axi_timed[id] = bready_mode == 0 && rready_mode == 0;
      axi_reset_epoch[id] = reset_epoch;
      // the registered readies can still take an access at the first edge after rst_n falls: SLVERR, no effect
      if (pin_rst_n !== 1'b1)
        axi_slverr_from[id] = edge_no + 1;
    endfunction

    function automatic void resolve_write(int id, logic [1:0] resp);
      axi_done[id] = 1;
      axi_resp[id] = resp;
      if (axi_slverr_from[id] != 0 && axi_presented[id] >= axi_slverr_from[id] && resp !== SLVERR)
        fail($sformatf("write %0d outstanding at a core reset answered %b, expected SLVERR", id, resp));
      check_latency(id);
    endfunction

    function automatic void axi_step();
      longint edge_no;
      logic awready_s;
      logic wready_s;
      logic arready_s;
      logic bvalid_s;
      logic rvalid_s;
      logic [1:0] bresp_s;
      logic [1:0] rresp_s;
      logic [31:0] rdata_s;
      int wid;
      int rid;
      bit outstanding [3];
      logic ready_s [3];
      bit blocked;
      bit allow;
      int new_write;
      axi_item_t item;

      edge_no = aclk_edges + 1;
      awready_s = s_axi_awready;
      wready_s = s_axi_wready;
      arready_s = s_axi_arready;
      bvalid_s = s_axi_bvalid;
      rvalid_s = s_axi_rvalid;
      bresp_s = s_axi_bresp;
      rresp_s = s_axi_rresp;
      rdata_s = s_axi_rdata;

      wid = write_order.size() != 0 ? write_order[0] : -1;
      rid = read_order.size() != 0 ? read_order[0] : -1;
      outstanding[0] = wid >= 0 && axi_aw_ok[wid];
      outstanding[1] = wid >= 0 && axi_w_ok[wid];
      outstanding[2] = rid >= 0;
      ready_s[0] = awready_s;
      ready_s[1] = wready_s;
      ready_s[2] = arready_s;
      blocked = (axi_any_reset() && edge_no >= axi_block_start) || edge_no <= axi_block_until;

      if (axi_checks_armed) begin
        // a response not taken stays, unless the AXI reset drops it
        if (prev_bvalid_held && !axi_reset_seen && (bvalid_s !== 1'b1 || bresp_s !== prev_bresp))
          fail($sformatf("BVALID/BRESP changed before BREADY: bvalid %b bresp %b", bvalid_s, bresp_s));
        if (prev_rvalid_held && !axi_reset_seen && (rvalid_s !== 1'b1 || rresp_s !== prev_rresp || rdata_s !== prev_rdata))
          fail($sformatf("RVALID/RRESP/RDATA changed before RREADY: rvalid %b rresp %b", rvalid_s, rresp_s));

        for (int ch = 0; ch < 3; ch++) begin
          if (blocked && !axi_any_reset() && edge_no <= axi_block_until && ready_s[ch] !== 1'b0)
            fail($sformatf("AXI ready %0d high at edge %0d, before the third edge after reset (%0d)", ch, edge_no, axi_block_until));
          else if (blocked && axi_any_reset() && ready_s[ch] !== 1'b0)
            fail($sformatf("AXI ready %0d high at edge %0d while a reset is asserted", ch, edge_no));
          if (outstanding[ch] && ready_s[ch] !== 1'b0)
            fail($sformatf("AXI ready %0d high while its access is outstanding", ch));
          if (!blocked && !outstanding[ch] && edge_no == axi_block_until + 1 && ready_s[ch] !== 1'b1)
            fail($sformatf("AXI ready %0d not high at the third edge after reset (edge %0d)", ch, axi_block_until));
          else if (!blocked && !outstanding[ch] && edge_no != axi_unblocked_edge && ready_s[ch] !== 1'b1)
            fail($sformatf("AXI ready %0d low while its channel is idle (edge %0d, reset block from %0d until %0d)", ch, edge_no, axi_block_start, axi_block_until));
        end

        if (pin_s_axi_aresetn === 1'b0 && edge_no >= axi_block_start && (bvalid_s !== 1'b0 || rvalid_s !== 1'b0))
          fail("BVALID or RVALID high during the AXI reset");

        if (bvalid_s === 1'b1 && !(wid >= 0 && axi_aw_ok[wid] && axi_w_ok[wid]))
          fail("BVALID without an accepted write");
        if (rvalid_s === 1'b1 && rid < 0)
          fail("RVALID without an accepted read");
        if ($isunknown(bvalid_s) || $isunknown(rvalid_s))
          fail("BVALID or RVALID unknown");
      end
      axi_reset_seen = 0;

      // response presentation and the core-reset deadline
      if (wid >= 0 && axi_aw_ok[wid] && axi_w_ok[wid]) begin
        if (bvalid_s === 1'b1 && axi_presented[wid] == 0)
          axi_presented[wid] = edge_no;
        if (axi_slverr_from[wid] != 0 && axi_presented[wid] == 0 && edge_no > axi_slverr_from[wid] + SLVERR_DEADLINE - 2)
          fail($sformatf("write %0d outstanding at a core reset not answered", wid));
      end
      if (rid >= 0) begin
        if (rvalid_s === 1'b1 && axi_presented[rid] == 0)
          axi_presented[rid] = edge_no;
        if (axi_slverr_from[rid] != 0 && axi_presented[rid] == 0 && edge_no > axi_slverr_from[rid] + SLVERR_DEADLINE - 2)
          fail($sformatf("read %0d outstanding at a core reset not answered", rid));
      end

      // master outputs for this edge
      allow = pin_s_axi_aresetn === 1'b1;
      pin_s_axi_awvalid = allow && aw_queue.size() != 0 && aw_queue[0].not_before <= edge_no;
      pin_s_axi_wvalid = allow && w_queue.size() != 0 && w_queue[0].not_before <= edge_no;
      pin_s_axi_arvalid = allow && ar_queue.size() != 0 && ar_queue[0].not_before <= edge_no;
      pin_s_axi_awaddr = pin_s_axi_awvalid ? aw_queue[0].addr : 16'(random32());
      pin_s_axi_wdata = pin_s_axi_wvalid ? w_queue[0].data : random32();
      pin_s_axi_wstrb = pin_s_axi_wvalid ? w_queue[0].strb : 4'(random32());
      pin_s_axi_araddr = pin_s_axi_arvalid ? ar_queue[0].addr : 16'(random32());
      pin_s_axi_bready = bready_mode == 0 ? 1'b1 : bready_mode == 1 ? chance(50) : 1'b0;
      pin_s_axi_rready = rready_mode == 0 ? 1'b1 : rready_mode == 1 ? chance(50) : 1'b0;

      // responses complete at this edge
      prev_bvalid_held = bvalid_s === 1'b1 && !pin_s_axi_bready;
      prev_bresp = bresp_s;
      prev_rvalid_held = rvalid_s === 1'b1 && !pin_s_axi_rready;
      prev_rresp = rresp_s;
      prev_rdata = rdata_s;
      if (bvalid_s === 1'b1 && pin_s_axi_bready && wid >= 0 && axi_aw_ok[wid] && axi_w_ok[wid]) begin
        resolve_write(wid, bresp_s);
        void'(write_order.pop_front());
      end
      if (rvalid_s === 1'b1 && pin_s_axi_rready && rid >= 0) begin
        axi_done[rid] = 1;
        axi_resp[rid] = rresp_s;
        axi_data[rid] = rdata_s;
        if (rresp_s !== OKAY && rdata_s !== '0)
          fail($sformatf("read %0d answered %b with data %h, expected data 0", rid, rresp_s, rdata_s));
        if (axi_slverr_from[rid] != 0 && axi_presented[rid] >= axi_slverr_from[rid] && (rresp_s !== SLVERR || rdata_s !== '0))
          fail($sformatf("read %0d outstanding at a core reset answered %b %h, expected SLVERR", rid, rresp_s, rdata_s));
        check_latency(rid);
        void'(read_order.pop_front());
      end

      // requests accepted at this edge
      new_write = -1;
      if (pin_s_axi_awvalid && awready_s === 1'b1) begin
        item = aw_queue.pop_front();
        axi_aw_ok[item.id] = 1;
        if (axi_w_ok[item.id])
          new_write = item.id;
      end
      if (pin_s_axi_wvalid && wready_s === 1'b1) begin
        item = w_queue.pop_front();
        axi_w_ok[item.id] = 1;
        if (axi_aw_ok[item.id])
          new_write = item.id;
      end
      if (new_write >= 0)
        mark_ready(new_write, edge_no, read_order.size() != 0, -1);
      if (pin_s_axi_arvalid && arready_s === 1'b1) begin
        item = ar_queue.pop_front();
        read_order.push_back(item.id);
        if (new_write >= 0)
          mark_ready(item.id, edge_no, 1, new_write);
        else
          mark_ready(item.id, edge_no, wid >= 0 && axi_aw_ok[wid] && axi_w_ok[wid] && !axi_done[wid], -1);
      end
    endfunction

    function automatic void new_access(int id, bit is_write);
      axi_is_write[id] = is_write;
      axi_aw_ok[id] = 0;
      axi_w_ok[id] = 0;
      axi_done[id] = 0;
      axi_dropped[id] = 0;
      axi_resp[id] = 2'b01;
      axi_data[id] = '0;
      axi_ready_edge[id] = 0;
      axi_presented[id] = 0;
      axi_slverr_from[id] = 0;
      axi_ready_cycle[id] = 0;
      axi_isolated[id] = 0;
      axi_pair[id] = -1;
      axi_timed[id] = 0;
      axi_reset_epoch[id] = 0;
    endfunction

    function automatic int post_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                                      longint aw_not_before = 0, longint w_not_before = 0);
      axi_item_t item;
      int id;
      id = axi_next_id++;
      new_access(id, 1);
      item.id = id;
      item.addr = addr;
      item.data = data;
      item.strb = strb;
      item.not_before = aw_not_before;
      aw_queue.push_back(item);
      item.not_before = w_not_before;
      w_queue.push_back(item);
      write_order.push_back(id);
      axi_write_record[id] = '{addr: addr, data: data, strb: strb};
      return id;
    endfunction

    function automatic int post_read(logic [15:0] addr, longint not_before = 0);
      axi_item_t item;
      int id;
      id = axi_next_id++;
      new_access(id, 0);
      item.id = id;
      item.addr = addr;
      item.data = '0;
      item.strb = '0;
      item.not_before = not_before;
      ar_queue.push_back(item);
      axi_read_addr[id] = addr;
      return id;
    endfunction

    task automatic wait_access(int id);
      int guard;
      guard = 0;
      while (!axi_done[id] && !axi_dropped[id]) begin
        @(tick);
        guard++;
        if (guard > AXI_TIMEOUT_TICKS) begin
          fail($sformatf("AXI access %0d (address %h) got no response", id,
                         axi_is_write[id] ? axi_write_record[id].addr : 16'h0));
          finish_bench();
        end
      end
    endtask

    task automatic axi_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb, output logic [1:0] resp);
      int id;
      id = post_write(addr, data, strb);
      wait_access(id);
      resp = axi_resp[id];
    endtask

    task automatic axi_read(logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
      int id;
      id = post_read(addr);
      wait_access(id);
      data = axi_data[id];
      resp = axi_resp[id];
    endtask

    // Accesses checked against the model
    function automatic void check_write_response(int id);
      logic [1:0] expected;
      write_record_t w;
      w = axi_write_record[id];
      model_write(w.addr, w.data, w.strb, expected);
      if (axi_resp[id] !== expected)
        fail($sformatf("write %h <= %h strobe %b: response %b, expected %b", w.addr, w.data, w.strb, axi_resp[id], expected));
    endfunction

    function automatic void check_read_response(int id, logic [15:0] addr);
      logic [1:0] expected;
      logic [31:0] data;
      logic [31:0] mask;
      model_read(addr, expected, data, mask);
      if (axi_resp[id] !== expected || ((axi_data[id] ^ data) & mask) != 0)
        fail($sformatf("read %h: response %b data %h, expected %b data %h (mask %h)",
                       addr, axi_resp[id], axi_data[id], expected, data, mask));
      if (decode(addr) == REGION_STATUS && axi_resp[id] === OKAY && (axi_data[id] & ~32'h0007_0003) != 0)
        fail($sformatf("STATUS reserved bits set: %h", axi_data[id]));
    endfunction

    task automatic reg_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
      int id;
      id = post_write(addr, data, strb);
      wait_access(id);
      check_write_response(id);
    endtask

    task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
      int id;
      id = post_read(addr);
      wait_access(id);
      check_read_response(id, addr);
      data = axi_data[id];
    endtask

    task automatic reg_check(logic [15:0] addr);
      logic [31:0] data;
      reg_read(addr, data);
    endtask

    task automatic check_counters();
      reg_check(ADDR_BEYOND);
      reg_check(ADDR_CONFLICT);
      reg_check(ADDR_DROP);
    endtask

    task automatic read_status(output logic [31:0] value);
      reg_read(ADDR_STATUS, value);
    endtask

    task automatic step(int count = 1);
      repeat (count) @(tick);
    endtask

    int roi_pool [TABLE_WORDS];
    int sector_next;

    function automatic bit window_known_for(int roi);
      return window_known[roi][54:0] === {55{1'b1}};
    endfunction

    function automatic bit pt_entry_known(int entry);
      logic [63:0] known;
      known = pt_known[entry >> 1];
      return (entry & 1) ? known[63:32] === '1 : known[31:0] === '1;
    endfunction

    function automatic void register_frame(frame_t f);
      expect_t e;
      frame_result_t r;

      if (pin_rst_n !== 1'b1 || cycle < core_accept_from)
        return;
      if (load_state == 1) begin
        count_dropped();
        frame_log.push_back('{drive_cycle: cycle, dropped: 1, beyond_inc: 0, conflict_inc: 0});
        return;
      end

      for (int j = 0; j < CANDIDATES; j++)
        if (f.cand[32*j + 31] && j < lanes && !window_known_for(int'(f.cand[32*j +: 8])))
          fail($sformatf("testbench: frame uses window word %0d, which was never loaded", f.cand[32*j +: 8]));
      r = model_frame(f.seg, f.cand, window_model, pt_model, lanes);
      for (int j = 0; j < lanes; j++)
        if (r.win1[j] || r.win2[j]) begin
          int entry;
          entry = r.win1[j] ? r.best[j].pt_entry : r.second[j].pt_entry;
          if (!pt_entry_known(entry))
            fail($sformatf("testbench: frame uses pT entry %0d, which was never loaded", entry));
        end

      e.out_cycle = cycle + LATENCY;
      e.drive_cycle = cycle;
      e.maybe = load_state == 2;
      e.group = maybe_group;
      e.sector = f.sector;
      e.seg = f.seg;
      e.cand = f.cand;
      e.data = r.out_data;
      e.conflict_inc = r.conflict_inc;
      e.beyond_inc = r.beyond_inc;
      expect_queue.push_back(e);
      last_accepted_drive = cycle;
      frame_log.push_back('{drive_cycle: cycle, dropped: 0, beyond_inc: r.beyond_inc, conflict_inc: r.conflict_inc});
    endfunction

    task automatic send_frame(frame_t f);
      pin_seg_valid = 1'b1;
      pin_seg_sector = f.sector;
      pin_seg_data = f.seg;
      pin_cand_data = f.cand;
      register_frame(f);
      @(tick);
    endtask

    function automatic logic [31:0] make_candidate(int roi, bit valid);
      logic [31:0] c;
      c = random32();
      c[7:0] = 8'(roi);
      c[31] = valid;
      return c;
    endfunction

    // A segment on or inside a window, near its edges with the given chance
    function automatic logic [31:0] segment_near(logic [63:0] w, profile_t p);
      logic [31:0] s;
      int half;
      int center;
      int dphi;
      int deta;
      int dbend;
      int phi;
      int eta;
      int bend;
      int pred;
      bit edge_case;

      edge_case = chance(p.boundary_percent);
      half = int'(w[19:12]);
      center = int'(w[11:0]);
      dphi = edge_case && chance(50) ? (chance(50) ? half : half + 1) : random_range(0, half);
      if (chance(50))
        dphi = -dphi;
      phi = center + dphi;
      if (phi < 0 || phi > 4095)
        phi = center - dphi;
      if (phi < 0)
        phi = 0;
      if (phi > 4095)
        phi = 4095;
      dphi = phi - center;

      half = int'(w[32:27]);
      center = int'(w[26:20]);
      deta = edge_case && chance(50) ? (chance(50) ? half : half + 1) : random_range(0, half);
      if (chance(50))
        deta = -deta;
      eta = center + deta;
      if (eta < 0 || eta > 127)
        eta = center - deta;
      if (eta < 0)
        eta = 0;
      if (eta > 127)
        eta = 127;

      pred = int'($signed(w[40:33])) + (dphi >>> int'(w[50:48]));
      half = int'(w[47:41]);
      dbend = edge_case && chance(50) ? (chance(50) ? half : half + 1) : random_range(0, half);
      if (chance(50))
        dbend = -dbend;
      bend = pred + dbend;
      if (bend < -128 || bend > 127)
        bend = pred - dbend;
      if (bend < -128)
        bend = -128;
      if (bend > 127)
        bend = 127;

      s = random32();
      s[11:0] = 12'(phi);
      s[18:12] = 7'(eta);
      s[26:19] = 8'(bend);
      s[30:27] = 4'(random_range(0, p.quality_max));
      s[31] = chance(96);
      return s;
    endfunction

    function automatic frame_t random_frame(profile_t p);
      frame_t f;
      int hit_lanes [$];
      int j;

      f.sector = 5'(sector_next);
      sector_next = (sector_next + 1) % SECTORS;
      for (int c = 0; c < CANDIDATES; c++) begin
        bit valid;
        valid = c >= lanes ? chance(p.beyond_percent) : chance(p.cand_percent);
        f.cand[32*c +: 32] = make_candidate(roi_pool[random_range(0, p.roi_count - 1)], valid);
        if (valid && c < lanes)
          hit_lanes.push_back(c);
      end
      for (int k = 0; k < 24; k++) begin
        logic [31:0] s;
        if (hit_lanes.size() != 0 && chance(p.hit_percent)) begin
          j = hit_lanes[random_range(0, hit_lanes.size() - 1)];
          s = segment_near(window_model[f.cand[32*j +: 8]], p);
        end else begin
          s = random32();
          s[30:27] = 4'(random_range(0, p.quality_max));
          s[31] = chance(p.seg_percent);
        end
        f.seg[32*k +: 32] = s;
      end
      return f;
    endfunction

    task automatic send_random_frames(int count, profile_t p, int idle_percent = 0);
      for (int n = 0; n < count; n++) begin
        if (idle_percent != 0 && chance(idle_percent))
          step();
        else
          send_frame(random_frame(p));
      end
    endtask

    task automatic drain();
      step(LATENCY + 4);
    endtask

    function automatic profile_t default_profile();
      profile_t p;
      p.cand_percent = 75;
      p.seg_percent = 60;
      p.hit_percent = 35;
      p.boundary_percent = 15;
      p.quality_max = 15;
      p.roi_count = 1;
      p.beyond_percent = 40;
      for (int w = 0; w < TABLE_WORDS; w++)
        if (window_known_for(w))
          p.roi_count = w + 1;
      return p;
    endfunction

    // Tables
    function automatic logic [63:0] random_window(int row_class_max);
      logic [63:0] w;
      w = {random32(), random32()};
      if (chance(10))
        w[11:0] = chance(50) ? 12'd0 : 12'd4095;
      w[19:12] = chance(10) ? (chance(50) ? 8'd0 : 8'd255) : 8'(random_range(8, 255));
      if (chance(10))
        w[26:20] = chance(50) ? 7'd0 : 7'd127;
      w[32:27] = chance(10) ? (chance(50) ? 6'd0 : 6'd63) : 6'(random_range(2, 63));
      w[47:41] = chance(10) ? (chance(50) ? 7'd0 : 7'd127) : 7'(random_range(4, 127));
      w[53:51] = 3'(random_range(0, row_class_max));
      w[54] = chance(93);
      return w;
    endfunction

    function automatic logic [15:0] table_addr(bit pt, int word, int half);
      return (pt ? PT_BASE : WINDOW_BASE) + 16'(8 * word + 4 * half);
    endfunction

    task automatic write_table_word(bit pt, int word, logic [63:0] value);
      reg_write(table_addr(pt, word, 0), value[31:0]);
      reg_write(table_addr(pt, word, 1), value[63:32]);
    endtask

    task automatic load_tables(int window_words, int row_class_max);
      for (int w = 0; w < window_words; w++)
        write_table_word(0, w, random_window(row_class_max));
      for (int w = 0; w < (row_class_max + 1) * 32; w++)
        write_table_word(1, w, {random32(), random32()});
      for (int w = 0; w < TABLE_WORDS; w++)
        roi_pool[w] = w % window_words;
    endtask

    // Read both halves of words from every lane's copy and compare with the model
    task automatic check_tables(int window_words, int pt_words);
      logic [31:0] lane0 [2][TABLE_WORDS][2];
      logic [31:0] data;
      logic [31:0] saved_ctrl;
      int id;

      saved_ctrl = ctrl_value();
      for (int lane = 0; lane < lanes; lane++) begin
        reg_write(ADDR_CTRL, {21'b0, 3'(lane), 7'b0, ctrl_load}, 4'b0011);
        for (int pt = 0; pt < 2; pt++)
          for (int w = 0; w < (pt ? pt_words : window_words); w++)
            for (int h = 0; h < 2; h++) begin
              logic [15:0] addr;
              addr = table_addr(pt[0], w, h);
              id = post_read(addr);
              wait_access(id);
              check_read_response(id, addr);
              data = axi_data[id];
              if (lane == 0)
                lane0[pt][w][h] = data;
              else if ((pt ? pt_broadcast[w] : window_broadcast[w]) && data !== lane0[pt][w][h])
                fail($sformatf("%s word %0d half %0d: lane %0d holds %h, lane 0 holds %h",
                               pt ? "pT" : "window", w, h, lane, data, lane0[pt][w][h]));
            end
      end
      reg_write(ADDR_CTRL, saved_ctrl, 4'b0011);
    endtask

    // Writes whose outcome a reset left open: read back and accept the old or the new value
    task automatic resolve_uncertain();
      while (uncertain_writes.size() != 0) begin
        write_record_t w;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] mask;
        logic [31:0] data;
        logic [1:0] resp;
        int region;

        w = uncertain_writes.pop_front();
        region = decode(w.addr);
        if (region == REGION_NONE || region == REGION_STATUS)
          continue;
        model_read(w.addr, resp, old_value, mask);
        new_value = merge_bytes(old_value, w.data, w.strb);
        axi_read(w.addr, data, resp);
        if (resp !== OKAY) begin
          fail($sformatf("read-back of %h after a reset: response %b", w.addr, resp));
          continue;
        end
        if (((data ^ old_value) & mask) == 0) begin
          $display("NOTE write %h <= %h left undone by the reset", w.addr, w.data);
        end else if (((data ^ new_value) & (mask | strobe_mask(w.strb))) == 0) begin
          logic [1:0] ignored;
          $display("NOTE write %h <= %h completed across the reset", w.addr, w.data);
          model_write(w.addr, w.data, w.strb, ignored);
        end else begin
          fail($sformatf("write %h <= %h across a reset: read %h, neither old %h nor new %h",
                         w.addr, w.data, data, old_value, new_value));
        end
      end
    endtask

    // Load mode
    task automatic set_load_state_uncertain(bit entering);
      maybe_group++;
      maybe_entering = entering;
      maybe_switched = 0;
      load_state = 2;
    endtask

    // After the CTRL response every new frame is at least 6 edges past the handshake
    task automatic write_load(bit value, bit traffic);
      int id;
      if (traffic)
        set_load_state_uncertain(value);
      id = post_write(ADDR_CTRL, {31'b0, value}, 4'b0001);
      if (traffic)
        group_write_id[maybe_group] = id;
      wait_access(id);
      check_write_response(id);
      load_state = value;
    endtask

    task automatic enter_load_mode(bit traffic = 0);
      logic [31:0] status;
      int polls;
      bit idle;

      idle = cycle > last_accepted_drive + LATENCY + 2;
      write_load(1, traffic);
      polls = 0;
      do begin
        read_status(status);
        polls++;
        if (status[0] !== 1'b1 && idle && !traffic)
          fail($sformatf("LOAD_READY low on an empty pipeline after LOAD was set: STATUS %h", status));
        if (polls > 40) begin
          fail("LOAD_READY never rose");
          finish_bench();
        end
      end while (status[0] !== 1'b1);
      if (status[1] !== 1'b0)
        fail($sformatf("BUSY set while LOAD_READY: STATUS %h", status));
      model_load_ready = 1;
    endtask

    task automatic exit_load_mode(bit traffic = 0);
      write_load(0, traffic);
      model_load_ready = 0;
    endtask

    // Resets
    task automatic core_reset_assert();
      pin_rst_n = 1'b0;
      reset_epoch++;
      while (expect_queue.size() != 0 && expect_queue[expect_queue.size() - 1].out_cycle > cycle)
        void'(expect_queue.pop_back());
      ctrl_load = 0;
      ctrl_read_lane = 0;
      model_load_ready = 0;
      load_state = 0;
      for (int c = 0; c < 3; c++)
        counter_model[c] = '0;
      if (pin_s_axi_aresetn === 1'b1)
        axi_block_start = aclk_edges + 2;
      // accesses outstanding now must end in SLVERR unless already presented
      if (write_order.size() != 0) begin
        int id;
        id = write_order[0];
        if (axi_aw_ok[id] && axi_w_ok[id] && !axi_done[id]) begin
          axi_slverr_from[id] = aclk_edges + 2;
          if (decode(axi_write_record[id].addr) >= REGION_WINDOW)
            uncertain_writes.push_back(axi_write_record[id]);
        end
      end
      if (read_order.size() != 0)
        axi_slverr_from[read_order[0]] = aclk_edges + 2;
    endtask

    task automatic core_reset_release();
      pin_rst_n = 1'b1;
      core_accept_from = cycle + 2;
      if (pin_s_axi_aresetn === 1'b1)
        axi_block_until = aclk_edges + 3;
    endtask

    task automatic axi_reset_assert();
      pin_s_axi_aresetn = 1'b0;
      reset_epoch++;
      axi_unblocked_edge = aclk_edges + 1;
      axi_reset_seen = 1;
      if (pin_rst_n === 1'b1)
        axi_block_start = aclk_edges + 2;
      // accepted accesses are dropped, their writes may or may not reach the core
      if (write_order.size() != 0) begin
        int id;
        id = write_order[0];
        if (axi_aw_ok[id] || axi_w_ok[id]) begin
          if (axi_aw_ok[id] && axi_w_ok[id])
            uncertain_writes.push_back(axi_write_record[id]);
          axi_dropped[id] = 1;
          void'(write_order.pop_front());
          if (aw_queue.size() != 0 && aw_queue[0].id == id)
            void'(aw_queue.pop_front());
          if (w_queue.size() != 0 && w_queue[0].id == id)
            void'(w_queue.pop_front());
        end
      end
      while (read_order.size() != 0)
        axi_dropped[read_order.pop_front()] = 1;
      prev_bvalid_held = 0;
      prev_rvalid_held = 0;
    endtask

    task automatic axi_reset_release();
      pin_s_axi_aresetn = 1'b1;
      if (pin_rst_n === 1'b1)
        axi_block_until = aclk_edges + 3;
    endtask

    // Step to a tick at which the next clk edge is not an AXI edge, so that the AXI edge count is settled
    task automatic align_to_axi();
      while (s_axi_aclk !== 1'b1)
        step();
    endtask

    // The specification's worked example, as a check of the model itself
    function automatic void check_worked_example();
      table_t windows;
      table_t entries;
      logic [767:0] segments;
      logic [191:0] candidates;
      frame_result_t r;
      for (int w = 0; w < TABLE_WORDS; w++) begin
        windows[w] = '0;
        entries[w] = '0;
      end
      windows[42] = 64'h0053_29EC_C285_03E8;
      entries[81] = 64'h0000_0000_FF4F_AC23;
      segments = '0;
      segments[32*7 +: 32] = 32'hCFEB_A3C3;
      candidates = '0;
      candidates[31:0] = 32'h8000_052A;
      r = model_frame(segments, candidates, windows, entries, 5);
      if (r.out_data[31:0] !== 32'h843E_B12A || r.best[0].score != 34 || r.best[0].pt_entry != 162)
        fail($sformatf("model: worked example gives %h, score %0d, entry %0d", r.out_data[31:0], r.best[0].score, r.best[0].pt_entry));
    endfunction

    // Start of every run
    task automatic start_bench();
      logic [31:0] status;
      longint release_edge;
      int write_id;
      int read_id;

      check_worked_example();
      pin_scan_en = 1'b0;
      pin_test_mode = 1'b0;
      pin_scan_in = '0;
      pin_s_axi_awvalid = 1'b0;
      pin_s_axi_wvalid = 1'b0;
      pin_s_axi_arvalid = 1'b0;
      pin_s_axi_bready = 1'b0;
      pin_s_axi_rready = 1'b0;
      pin_s_axi_awaddr = '0;
      pin_s_axi_wdata = '0;
      pin_s_axi_wstrb = '0;
      pin_s_axi_araddr = '0;

      // both resets from time 0
      core_reset_assert();
      axi_reset_assert();
      step(6);
      xcheck_armed = 1;
      scoreboard_armed = 1;
      axi_checks_armed = 1;
      step(4);
      align_to_axi();
      core_reset_release();
      axi_reset_release();

      // VALID from the first AXI cycle after reset
      release_edge = aclk_edges;
      write_id = post_write(ADDR_DROP, 32'h0, 4'hF, release_edge + 1, release_edge + 1);
      read_id = post_read(ADDR_STATUS, release_edge + 1);
      wait_access(write_id);
      wait_access(read_id);
      if (axi_ready_edge[write_id] != release_edge + 4 || axi_ready_edge[read_id] != release_edge + 4)
        fail($sformatf("first access after reset accepted at edges %0d/%0d, expected %0d",
                       axi_ready_edge[write_id], axi_ready_edge[read_id], release_edge + 4));
      status = axi_data[read_id];
      lanes = int'(status[18:16]);
      $display("NOTE LANES = %0d", lanes);
      if (lanes < 4 || lanes > 6) begin
        fail($sformatf("STATUS reports LANES = %0d", lanes));
        finish_bench();
      end
      check_write_response(write_id);
      check_read_response(read_id, ADDR_STATUS);
      if (status[1:0] !== 2'b00)
        fail($sformatf("STATUS after reset: %h, expected LOAD_READY and BUSY low", status));
      reg_check(ADDR_CTRL);
      check_counters();
    endtask

    // Runs
    task automatic run_workload();
      profile_t p;
      logic [31:0] status;
      real rate;

      start_bench();
      enter_load_mode();
      load_tables(TABLE_WORDS, 7);
      exit_load_mode();
      p = default_profile();

      // latency probe on an empty pipeline
      step(LATENCY + 4);
      probe_armed = 1;
      probe_drive = cycle;
      send_frame(random_frame(p));
      step(LATENCY + 6);
      if (probe_armed)
        fail("latency probe frame never came out");

      $display("FIGURE workload_start_ns %0d", longint'($realtime));
      measure_on = 1;
      fork
        send_random_frames(3000, p);
        begin
          step(500);
          read_status(status);
          if (status[1:0] !== 2'b10)
            fail($sformatf("STATUS during traffic %h, expected BUSY high and LOAD_READY low", status));
        end
      join
      drain();
      measure_on = 0;
      $display("FIGURE workload_end_ns %0d", longint'($realtime));
      check_counters();
      read_status(status);
      if (status[1:0] !== 2'b00)
        fail($sformatf("STATUS after traffic %h, expected idle", status));

      rate = measure_frames == 0 ? 0.0 : real'(measure_frames) / real'(measure_last - measure_first + 1);
      $display("FIGURE frames_per_cycle %0.4f", rate);
      $display("FIGURE latency_cycles %0d", probe_latency);
      frames_expected_min = 3001;
    endtask

    // Two windows around one spot: the first scores 6 on a centred segment, the second 0
    function automatic logic [63:0] shared_window(int phi_center);
      logic [63:0] w;
      w = '0;
      w[11:0] = 12'(phi_center);
      w[19:12] = 8'd100;
      w[26:20] = 7'd64;
      w[32:27] = 6'd20;
      w[40:33] = 8'd0;
      w[47:41] = 7'd40;
      w[50:48] = 3'd7;
      w[53:51] = 3'd0;
      w[54] = 1'b1;
      return w;
    endfunction

    task automatic r1_sequence(int repeats);
      frame_t full;
      frame_t sparse;
      logic [31:0] s;
      profile_t p;

      p = default_profile();
      for (int n = 0; n < repeats; n++) begin
        // full frame, then frames with fewer candidates sharing segment 3
        full.sector = 5'(n % SECTORS);
        full.seg = '0;
        s = '0;
        s[11:0] = 12'd2000;
        s[18:12] = 7'd64;
        s[26:19] = 8'd0;
        s[30:27] = 4'd5;
        s[31] = 1'b1;
        full.seg[32*3 +: 32] = s;
        for (int k = 0; k < 24; k++)
          if (k != 3 && chance(40))
            full.seg[32*k +: 32] = segment_near(window_model[chance(50) ? 2 : 3], p);
        for (int j = 0; j < CANDIDATES; j++)
          full.cand[32*j +: 32] = make_candidate(j == 0 ? 2 : j == 1 ? 3 : random_range(2, 5), 1'b1);
        sparse = full;
        for (int j = 1; j < CANDIDATES; j++)
          sparse.cand[32*j + 31] = j >= 2 && chance(30);
        send_frame(full);
        for (int m = 0; m < 1 + n % 3; m++)
          send_frame(sparse);
        if (n % 4 == 3)
          step(random_range(1, 3));
        sparse.cand[32*0 + 31] = 1'b0;
        sparse.cand[32*1 + 31] = 1'b1;
        send_frame(full);
        send_frame(sparse);
      end
    endtask

    task automatic run_r1_stale();
      profile_t p;
      frame_t f;

      start_bench();
      enter_load_mode();
      write_table_word(0, 0, random_window(0));
      write_table_word(0, 1, random_window(0));
      write_table_word(0, 2, shared_window(2040));
      write_table_word(0, 3, shared_window(2000));
      write_table_word(0, 4, shared_window(2003));
      write_table_word(0, 5, shared_window(1990));
      for (int w = 0; w < 32; w++)
        write_table_word(1, w, {random32(), random32()});
      exit_load_mode();
      for (int w = 0; w < TABLE_WORDS; w++)
        roi_pool[w] = 2 + w % 4;
      p = default_profile();
      p.roi_count = 4;
      p.hit_percent = 60;

      // first frames after reset have one candidate, so the other lanes' gated registers never loaded
      for (int n = 0; n < 12; n++) begin
        f = random_frame(p);
        for (int j = 1; j < CANDIDATES; j++)
          f.cand[32*j + 31] = 1'b0;
        send_frame(f);
      end
      r1_sequence(16);
      send_random_frames(300, p, 20);
      drain();
      check_counters();

      // again after a core reset, with the lanes' registers holding claims from before it
      r1_sequence(2);
      core_reset_assert();
      step(5);
      core_reset_release();
      step(3);
      for (int n = 0; n < 8; n++) begin
        f = random_frame(p);
        for (int j = 1; j < CANDIDATES; j++)
          f.cand[32*j + 31] = 1'b0;
        f.seg[32*3 +: 32] = {1'b1, 4'd5, 8'd0, 7'd64, 12'd2000};
        send_frame(f);
      end
      r1_sequence(8);
      drain();
      check_counters();
      frames_expected_min = 200;
    endtask

    task automatic run_table_rmw();
      logic [63:0] value;
      profile_t p;
      int word;

      start_bench();
      enter_load_mode();
      load_tables(16, 1);

      // single pT entries, both halves
      for (int n = 0; n < 24; n++) begin
        word = random_range(0, 63);
        reg_write(table_addr(1, word, n % 2), random32());
      end
      // single bytes, every byte lane, both tables
      for (int n = 0; n < 32; n++) begin
        word = random_range(0, 15);
        reg_write(table_addr(n % 2, word, (n / 2) % 2), random32(), 4'b0001 << ((n / 4) % 4));
      end
      // random strobes, no strobe at all included
      for (int n = 0; n < 16; n++) begin
        word = random_range(0, 15);
        reg_write(table_addr(n % 2, word, random_range(0, 1)), random32(), 4'(random32()));
      end
      // one half of words never written before: the other half is copied from lane 0 to every lane
      for (int n = 0; n < 4; n++)
        reg_write(table_addr(n % 2, 200 + n, n / 2), random32());
      check_tables(16, 64);
      for (int n = 0; n < 4; n++) begin
        logic [31:0] data;
        logic [31:0] lane0;
        for (int lane = 0; lane < lanes; lane++) begin
          reg_write(ADDR_CTRL, {21'b0, 3'(lane), 7'b0, 1'b1}, 4'b0011);
          reg_read(table_addr(n % 2, 200 + n, 1 - n / 2), data);
          if (lane == 0)
            lane0 = data;
          else if (data !== lane0)
            fail($sformatf("word %0d: unwritten half differs between lane 0 (%h) and lane %0d (%h)", 200 + n, lane0, lane, data));
        end
      end
      reg_write(ADDR_CTRL, 32'h1, 4'b0011);

      // the merged words drive frames; row classes above 1 have no pT entries loaded
      for (int w = 0; w < 16; w++)
        if (window_model[w][53:52] != 2'b00) begin
          logic [7:0] byte2;
          byte2 = window_model[w][55:48];
          byte2[5:4] = 2'b00;
          reg_write(table_addr(0, w, 1), {8'h0, byte2, 16'h0}, 4'b0100);
        end
      exit_load_mode();
      p = default_profile();
      p.roi_count = 16;
      for (int w = 0; w < TABLE_WORDS; w++)
        roi_pool[w] = w % 16;
      send_random_frames(400, p, 10);
      drain();
      check_counters();
      frames_expected_min = 300;
    endtask

    task automatic run_rw_collide();
      int write_id;
      int read_id;
      logic [63:0] old_word;
      logic [31:0] data;
      logic [31:0] new_half;
      logic [15:0] addr;
      int offset;
      profile_t p;

      start_bench();
      enter_load_mode();
      load_tables(32, 0);

      for (int n = 0; n < 40; n++) begin
        bit pt;
        int word;
        int half;
        int read_word;
        int lane;
        pt = n % 2;
        word = random_range(0, pt ? 31 : 31);
        half = random_range(0, 1);
        lane = random_range(0, lanes - 1);
        reg_write(ADDR_CTRL, {21'b0, 3'(lane), 7'b0, 1'b1}, 4'b0011);
        // read and write of one word, or of two words, in one cycle or a few cycles apart
        read_word = n % 5 == 4 ? (word + 7) % 32 : word;
        offset = n < 20 ? 0 : random_range(-2, 2);
        addr = table_addr(pt, word, half);
        new_half = random32();
        align_to_axi();
        if (offset >= 0) begin
          write_id = post_write(addr, new_half);
          read_id = post_read(table_addr(pt, read_word, half), aclk_edges + 1 + offset);
        end else begin
          read_id = post_read(table_addr(pt, read_word, half));
          write_id = post_write(addr, new_half, 4'hF, aclk_edges + 1 - offset, aclk_edges + 1 - offset);
        end
        wait_access(write_id);
        wait_access(read_id);
        // the order of service follows the order in which the accesses became ready, writes first
        if (axi_ready_edge[write_id] <= axi_ready_edge[read_id]) begin
          check_write_response(write_id);
          check_read_response(read_id, table_addr(pt, read_word, half));
        end else begin
          check_read_response(read_id, table_addr(pt, read_word, half));
          check_write_response(write_id);
        end
        if (offset == 0 && axi_ready_edge[write_id] != axi_ready_edge[read_id])
          fail("testbench: write and read were not accepted at the same edge");
      end

      // write with one of AW and W late, read accepted in between: the read goes first
      for (int n = 0; n < 8; n++) begin
        addr = table_addr(n % 2, n, 0);
        align_to_axi();
        if (n < 4)
          write_id = post_write(addr, random32(), 4'hF, aclk_edges + 1, aclk_edges + 4);
        else
          write_id = post_write(addr, random32(), 4'hF, aclk_edges + 4, aclk_edges + 1);
        read_id = post_read(addr, aclk_edges + 2);
        wait_access(write_id);
        wait_access(read_id);
        if (axi_ready_edge[read_id] >= axi_ready_edge[write_id])
          fail("testbench: read not accepted before the write's data");
        check_read_response(read_id, addr);
        check_write_response(write_id);
      end

      // a READ_LANE write applies to a table read that becomes ready with it
      for (int n = 0; n < 6; n++) begin
        logic [2:0] lane;
        lane = n % 2 == 0 ? 3'(random_range(lanes, 7)) : 3'(random_range(0, lanes - 1));
        addr = table_addr(n % 2, random_range(0, 31), random_range(0, 1));
        align_to_axi();
        write_id = post_write(ADDR_CTRL, {21'b0, lane, 7'b0, 1'b1}, 4'b0010);
        read_id = post_read(addr);
        wait_access(write_id);
        wait_access(read_id);
        if (axi_ready_edge[write_id] != axi_ready_edge[read_id])
          fail("testbench: register write and table read were not accepted at the same edge");
        check_write_response(write_id);
        check_read_response(read_id, addr);
      end

      // a table write and a register read ready at the same edge
      for (int n = 0; n < 6; n++) begin
        logic [15:0] reg_addr;
        reg_addr = n % 3 == 0 ? ADDR_CTRL : n % 3 == 1 ? ADDR_STATUS : ADDR_CONFLICT;
        addr = table_addr(n % 2, random_range(0, 31), random_range(0, 1));
        align_to_axi();
        write_id = post_write(addr, random32(), 4'(random32()));
        read_id = post_read(reg_addr);
        wait_access(write_id);
        wait_access(read_id);
        if (axi_ready_edge[write_id] != axi_ready_edge[read_id])
          fail("testbench: table write and register read were not accepted at the same edge");
        check_write_response(write_id);
        check_read_response(read_id, reg_addr);
      end
      reg_write(ADDR_CTRL, 32'h1, 4'b0011);
      check_tables(32, 32);

      // registers: write and read of the same register in one cycle
      exit_load_mode();
      for (int n = 0; n < 12; n++) begin
        logic [15:0] reg_addr;
        reg_addr = n % 3 == 0 ? ADDR_CTRL : n % 3 == 1 ? ADDR_BEYOND : ADDR_DROP;
        align_to_axi();
        write_id = post_write(reg_addr, n % 3 == 0 ? {21'b0, 3'(n), 7'b0, 1'b0} : random32(), 4'(random32()));
        read_id = post_read(reg_addr);
        wait_access(write_id);
        wait_access(read_id);
        check_write_response(write_id);
        check_read_response(read_id, reg_addr);
      end

      // random back-to-back mix on a few addresses, with BREADY and RREADY held high
      enter_load_mode();
      for (int n = 0; n < 60; n++) begin
        int ids [$];
        int order [$];
        for (int k = 0; k < 2; k++) begin
          addr = table_addr(random_range(0, 1), random_range(0, 3), random_range(0, 1));
          if (chance(50))
            ids.push_back(post_write(addr, random32(), 4'(random32()), aclk_edges + random_range(1, 4), aclk_edges + random_range(1, 4)));
          else
            ids.push_back(post_read(addr, aclk_edges + random_range(1, 4)));
        end
        foreach (ids[k])
          wait_access(ids[k]);
        order = ids;
        if (axi_ready_edge[ids[1]] < axi_ready_edge[ids[0]] ||
            (axi_ready_edge[ids[1]] == axi_ready_edge[ids[0]] && axi_is_write[ids[1]] && !axi_is_write[ids[0]]))
          order = '{ids[1], ids[0]};
        foreach (order[k])
          if (axi_is_write[order[k]])
            check_write_response(order[k]);
          else
            check_read_response(order[k], axi_read_addr[order[k]]);
      end
      // windows back to row class 0, the only one with pT entries loaded
      for (int w = 0; w < 32; w++)
        write_table_word(0, w, random_window(0));
      exit_load_mode();

      p = default_profile();
      p.roi_count = 32;
      send_random_frames(200, p, 10);
      drain();
      frames_expected_min = 150;
    endtask

    task automatic run_beyond_lane();
      profile_t p;
      frame_t f;

      start_bench();
      enter_load_mode();
      load_tables(64, 3);
      exit_load_mode();
      p = default_profile();
      p.cand_percent = 100;
      p.beyond_percent = 100;
      send_random_frames(200, p);
      // candidates beyond the lanes alone, with every pT class
      for (int n = 0; n < 40; n++) begin
        f = random_frame(p);
        for (int j = 0; j < CANDIDATES; j++)
          f.cand[32*j + 31] = j >= lanes;
        f.cand[32*(CANDIDATES - 1) + 8 +: 2] = 2'(n);
        send_frame(f);
      end
      p.beyond_percent = 50;
      p.cand_percent = 80;
      send_random_frames(300, p, 10);
      drain();
      check_counters();
      frames_expected_min = 500;
    endtask

    task automatic run_load_mode();
      profile_t p;
      logic [31:0] data;
      logic [1:0] resp;
      int sent;

      start_bench();
      enter_load_mode();
      load_tables(48, 1);
      exit_load_mode();

      // table access outside load mode: refused, no effect (checked by the read-back at the end)
      axi_write(table_addr(0, 5, 0), 32'hDEAD_BEEF, 4'hF, resp);
      if (resp !== SLVERR)
        fail($sformatf("table write outside load mode answered %b", resp));
      axi_write(table_addr(1, 6, 1), 32'hDEAD_BEEF, 4'hF, resp);
      if (resp !== SLVERR)
        fail($sformatf("table write outside load mode answered %b", resp));
      axi_read(table_addr(1, 5, 1), data, resp);
      if (resp !== SLVERR || data !== '0)
        fail($sformatf("table read outside load mode answered %b %h", resp, data));
      p = default_profile();
      p.roi_count = 48;
      for (int w = 0; w < TABLE_WORDS; w++)
        roi_pool[w] = w % 48;

      for (int round = 0; round < 3; round++) begin
        // enter and leave with frames arriving every cycle, tables rewritten in between
        fork
          send_random_frames(700, p, round == 2 ? 30 : 0);
          begin
            step(80 + 20 * round);
            enter_load_mode(1);
            for (int n = 0; n < 6; n++) begin
              int word;
              word = random_range(0, 47);
              write_table_word(0, word, random_window(1));
            end
            write_table_word(1, random_range(0, 63), {random32(), random32()});
            exit_load_mode(1);
          end
        join
        drain();
        check_counters();
      end

      // a table access right after LOAD is set under traffic: either refused or done everywhere
      fork
        send_random_frames(200, p);
        begin
          step(50);
          write_load(1, 1);
          axi_write(table_addr(0, 7, 1), random32(), 4'hF, resp);
          if (resp === OKAY) begin
            model_load_ready = 1;
            check_write_response(axi_next_id - 1);
          end else if (resp !== SLVERR) begin
            fail($sformatf("table write while the pipeline drains answered %b", resp));
          end
        end
      join
      drain();
      enter_load_mode();
      resolve_uncertain();
      check_tables(48, 64);
      exit_load_mode();
      send_random_frames(100, p);
      drain();
      check_counters();
      sent = frames_checked + frames_dropped;
      $display("NOTE frames sent %0d: %0d processed, %0d dropped", sent, frames_checked, frames_dropped);
      frames_expected_min = 1000;
    endtask

    task automatic counter_write_under_traffic(int counter, logic [31:0] value, profile_t p, bit dropping);
      int first;
      int id;
      longint handshake;
      int offset;
      logic [31:0] expected;
      logic [31:0] data;
      logic [1:0] resp;
      int read_id;
      bit found;

      first = frame_log.size();
      fork
        send_random_frames(80, p);
        begin
          step(30 + random_range(0, 3));
          id = post_write(ADDR_BEYOND + 16'(4 * counter), value);
          wait_access(id);
          step(random_range(4, 12));
          read_id = post_read(ADDR_BEYOND + 16'(4 * counter));
          wait_access(read_id);
        end
      join
      drain();
      handshake = axi_ready_cycle[id];
      offset = counter == DROP ? 3 : 9;

      // a read under traffic returns the count of one core cycle between its handshake and its answer
      found = 0;
      for (longint edge_no = axi_ready_cycle[read_id] - 1; edge_no <= axi_ready_cycle[read_id] + 6; edge_no++) begin
        logic [31:0] at_edge;
        at_edge = value;
        for (int k = first; k < frame_log.size(); k++)
          if (frame_log[k].drive_cycle + offset > handshake + 4 && frame_log[k].drive_cycle + offset <= edge_no)
            at_edge = saturating_add(at_edge, counter == BEYOND ? frame_log[k].beyond_inc :
                                              counter == CONFLICT ? frame_log[k].conflict_inc : int'(frame_log[k].dropped));
        if (at_edge === axi_data[read_id])
          found = 1;
      end
      if (axi_resp[read_id] !== OKAY || !found)
        fail($sformatf("counter %0d read under traffic (handshake at clk edge %0d): %h, not a value of the cycles around it",
                       counter, axi_ready_cycle[read_id], axi_data[read_id]));
      expected = value;
      for (int k = first; k < frame_log.size(); k++)
        if (frame_log[k].drive_cycle + offset > handshake + 4)
          expected = saturating_add(expected, counter == BEYOND ? frame_log[k].beyond_inc :
                                              counter == CONFLICT ? frame_log[k].conflict_inc : int'(frame_log[k].dropped));
      axi_read(ADDR_BEYOND + 16'(4 * counter), data, resp);
      if (axi_resp[id] !== OKAY || resp !== OKAY || data !== expected) begin
        fail($sformatf("counter %0d written %h under traffic (handshake at clk edge %0d): read %h, expected %h",
                       counter, value, handshake, data, expected));
        for (int shift = -3; shift <= 3; shift++) begin
          logic [31:0] other;
          other = value;
          for (int k = first; k < frame_log.size(); k++)
            if (frame_log[k].drive_cycle + offset > handshake + 4 + shift)
              other = saturating_add(other, counter == BEYOND ? frame_log[k].beyond_inc :
                                            counter == CONFLICT ? frame_log[k].conflict_inc : int'(frame_log[k].dropped));
          if (other === data)
            $display("  the value read matches the write applied %0d edges later than specified", shift);
        end
      end
      counter_model[counter] = data;
    endtask

    task automatic run_counters();
      profile_t p;
      frame_t f;
      logic [31:0] data;

      start_bench();
      enter_load_mode();
      load_tables(32, 0);
      // lanes 0..2 see segment 7 alone, with equal windows on rois 8 and 9
      write_table_word(0, 8, shared_window(2000));
      write_table_word(0, 9, shared_window(2000));
      write_table_word(0, 10, shared_window(2010));
      exit_load_mode();
      p = default_profile();
      p.roi_count = 32;

      // conflict count: three lanes on one segment count two
      f.sector = 5'd3;
      f.seg = '0;
      f.seg[32*7 +: 32] = {1'b1, 4'd9, 8'd0, 7'd64, 12'd2000};
      for (int j = 0; j < CANDIDATES; j++)
        f.cand[32*j +: 32] = make_candidate(j == 1 ? 9 : 8, j < 3);
      send_frame(f);
      // second-round collision: lanes 1 and 2 lose segment 7 and both fall back to segment 4
      f.seg[32*4 +: 32] = {1'b1, 4'd2, 8'd0, 7'd64, 12'd2004};
      send_frame(f);
      f.cand[32*2 +: 32] = make_candidate(10, 1'b1);
      send_frame(f);
      drain();
      check_counters();

      // saturation: each counter from 0xFFFFFFF0 past the top
      reg_write(ADDR_BEYOND, 32'hFFFF_FFF0);
      reg_write(ADDR_CONFLICT, 32'hFFFF_FFF0);
      reg_write(ADDR_DROP, 32'hFFFF_FFF0);
      p.beyond_percent = 100;
      p.roi_count = 2;
      send_random_frames(60, p);
      drain();
      check_counters();
      enter_load_mode();
      send_random_frames(24, p);
      check_counters();
      exit_load_mode();
      for (int c = 0; c < 3; c++)
        if (counter_model[c] != 32'hFFFF_FFFF)
          fail($sformatf("testbench: counter %0d did not reach saturation (%h)", c, counter_model[c]));
      p.roi_count = 32;

      // clear by writing zero, byte writes
      reg_write(ADDR_BEYOND, 32'h0);
      reg_write(ADDR_CONFLICT, 32'h0);
      reg_write(ADDR_DROP, 32'h0);
      check_counters();
      reg_write(ADDR_BEYOND, 32'hA5A5_5A5A, 4'b0100);
      reg_write(ADDR_CONFLICT, 32'h1234_5678, 4'b1001);
      reg_write(ADDR_DROP, 32'h8765_4321, 4'b0010);
      check_counters();
      send_random_frames(50, p);
      drain();
      check_counters();

      // a write in the cycle of an increment wins; increments land at edge 9 (BEYOND, CONFLICT) or 3 (DROP)
      p.beyond_percent = 100;
      p.cand_percent = 100;
      counter_write_under_traffic(BEYOND, 32'h4000_0000, p, 0);
      p.roi_count = 2;
      counter_write_under_traffic(CONFLICT, 32'h2000_0000, p, 0);
      enter_load_mode();
      counter_write_under_traffic(DROP, 32'h1000_0000, p, 1);
      exit_load_mode();
      check_counters();
      frames_expected_min = 250;
    endtask

    task automatic run_axi_errors();
      logic [15:0] unmapped [] = '{16'h0014, 16'h0018, 16'h0100, 16'h3FFC, 16'h4800, 16'h47FF + 16'h1, 16'h7FFC,
                                    16'h87FF + 16'h1, 16'h9000, 16'hC000, 16'hFFFC, 16'h2004};
      logic [31:0] data;
      logic [1:0] resp;
      profile_t p;

      start_bench();
      bready_mode = 1;
      rready_mode = 1;

      // unmapped addresses: DECERR, data 0, no effect
      foreach (unmapped[k]) begin
        reg_write(unmapped[k], random32());
        reg_check(unmapped[k] | 16'(k % 4));
      end
      check_counters();
      reg_check(ADDR_CTRL);

      // address bits [1:0] are ignored
      reg_write(ADDR_DROP | 16'h3, 32'h0000_0077);
      reg_check(ADDR_DROP | 16'h1);
      reg_write(ADDR_CTRL | 16'h2, 32'h0000_0300);
      reg_check(ADDR_CTRL | 16'h3);

      // CTRL strobes and unused bits
      reg_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'b0010);
      reg_check(ADDR_CTRL);
      reg_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'b1100);
      reg_check(ADDR_CTRL);
      reg_write(ADDR_CTRL, 32'h0000_0000, 4'b0001);
      reg_check(ADDR_CTRL);
      reg_write(ADDR_CTRL, 32'hFFFF_F8FE, 4'b1111);
      reg_check(ADDR_CTRL);
      reg_write(ADDR_CTRL, 32'h0, 4'b1111);

      // STATUS: writes ignored
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
      reg_check(ADDR_STATUS);
      reg_read(ADDR_STATUS, data);
      if (data[1:0] !== 2'b00)
        fail($sformatf("STATUS %h after a write, expected LOAD_READY and BUSY low", data));

      // table access outside load mode, then with READ_LANE beyond the lanes
      reg_write(table_addr(0, 3, 0), random32());
      reg_check(table_addr(1, 3, 1));
      enter_load_mode();
      load_tables(16, 0);
      for (int lane = lanes; lane < 8; lane++) begin
        reg_write(ADDR_CTRL, {21'b0, 3'(lane), 7'b0, 1'b1}, 4'b0010);
        reg_check(table_addr(lane % 2, 3, 0));
        reg_write(table_addr(1, 3, lane % 2), random32());
      end
      reg_write(ADDR_CTRL, 32'h1, 4'b0011);
      check_tables(16, 32);
      exit_load_mode();

      // STATUS while frames run
      p = default_profile();
      p.roi_count = 16;
      fork
        send_random_frames(300, p);
        begin
          step(60);
          read_status(data);
          if (data[1:0] !== 2'b10)
            fail($sformatf("STATUS during traffic %h, expected BUSY high", data));
          reg_write(16'h5000, random32());
          reg_check(16'h0020);
        end
      join
      drain();
      read_status(data);
      if (data[1:0] !== 2'b00)
        fail($sformatf("STATUS after traffic %h, expected idle", data));
      bready_mode = 0;
      rready_mode = 0;
      check_counters();
      frames_expected_min = 300;
    endtask

    task automatic run_arbitration(bit edges);
      profile_t p;

      start_bench();
      enter_load_mode();
      if (edges) begin
        // windows with extreme fields, segments on and next to their edges
        for (int w = 0; w < 64; w++) begin
          logic [63:0] value;
          value = random_window(1);
          value[19:12] = 8'(chance(30) ? 255 : chance(30) ? 0 : random_range(0, 255));
          value[50:48] = 3'(w % 8);
          value[40:33] = chance(30) ? 8'h80 : chance(30) ? 8'h7F : 8'(random32());
          value[47:41] = chance(30) ? 7'd127 : chance(20) ? 7'd0 : 7'(random32());
          value[32:27] = chance(30) ? 6'd63 : chance(20) ? 6'd0 : 6'(random32());
          value[54] = chance(95);
          write_table_word(0, w, value);
        end
        for (int w = 0; w < 64; w++)
          write_table_word(1, w, {random32(), random32()});
        for (int w = 0; w < TABLE_WORDS; w++)
          roi_pool[w] = w % 64;
      end else begin
        load_tables(8, 0);
        // equal windows under different rois make equal scores
        write_table_word(0, 6, window_model[2]);
        write_table_word(0, 7, window_model[2]);
      end
      exit_load_mode();
      p = default_profile();
      if (edges) begin
        p.roi_count = 64;
        p.boundary_percent = 70;
        p.hit_percent = 50;
        send_random_frames(1500, p);
      end else begin
        for (int round = 0; round < 6; round++) begin
          p.roi_count = 1 + round % 3;
          for (int w = 0; w < TABLE_WORDS; w++)
            roi_pool[w] = round < 3 ? (w % 2 == 0 ? 2 : 6 + w % 4 / 2) : w % 8;
          p.cand_percent = 90;
          p.seg_percent = 30;
          p.hit_percent = round < 3 ? 25 : 60;
          p.quality_max = round % 2 == 0 ? 1 : 3;
          p.boundary_percent = 5;
          send_random_frames(300, p, 5);
        end
      end
      drain();
      check_counters();
      frames_expected_min = 1000;
    endtask

    // Core reset alone, in mid-traffic and during a table load
    task automatic run_reset_core();
      profile_t p;
      int write_id;
      int read_id;
      int id;
      logic [31:0] data;
      longint release_edge;

      start_bench();
      enter_load_mode();
      load_tables(TABLE_WORDS, 7);
      exit_load_mode();
      p = default_profile();
      reg_write(ADDR_BEYOND, 32'h55);
      reg_write(ADDR_DROP, 32'h66);

      for (int round = 0; round < 2; round++) begin
        fork
          send_random_frames(300, p);
          begin
            step(100 + 37 * round);
            align_to_axi();
            // accesses accepted just before the reset must end in exactly one SLVERR
            write_id = post_write(ADDR_CONFLICT, 32'h77);
            read_id = post_read(round == 0 ? ADDR_BEYOND : ADDR_CTRL);
            while (!(axi_ready_edge[write_id] != 0 && axi_ready_edge[read_id] != 0))
              step();
            step(1 + round);
            core_reset_assert();
            step(4 + 3 * round);
            // VALID from the first AXI cycle after the reset ends: write served first
            align_to_axi();
            core_reset_release();
            release_edge = aclk_edges;
            write_id = post_write(ADDR_DROP, 32'h1234_5678, 4'hF, release_edge + 1, release_edge + 1);
            read_id = post_read(ADDR_DROP, release_edge + 1);
            wait_access(write_id);
            wait_access(read_id);
            if (axi_ready_edge[write_id] != release_edge + 4 || axi_ready_edge[read_id] != release_edge + 4)
              fail($sformatf("first access after the core reset accepted at edges %0d/%0d, expected %0d",
                             axi_ready_edge[write_id], axi_ready_edge[read_id], release_edge + 4));
            check_write_response(write_id);
            check_read_response(read_id, ADDR_DROP);
          end
        join
        drain();
        check_counters();
        reg_check(ADDR_CTRL);
        reg_check(ADDR_STATUS);
      end

      // accesses taken at the first edge after rst_n falls: SLVERR and no effect
      align_to_axi();
      write_id = post_write(ADDR_CTRL, 32'h0000_0301);
      read_id = post_read(ADDR_CTRL);
      step();
      core_reset_assert();
      step(5);
      align_to_axi();
      core_reset_release();
      wait_access(write_id);
      wait_access(read_id);
      if (axi_resp[write_id] !== SLVERR || axi_resp[read_id] !== SLVERR)
        fail($sformatf("accesses taken as rst_n fell answered %b and %b, expected SLVERR", axi_resp[write_id], axi_resp[read_id]));
      step(8);
      reg_check(ADDR_CTRL);

      // a write with only AW taken before the reset takes W after it and is served normally
      align_to_axi();
      write_id = post_write(ADDR_DROP, 32'h0BAD_F00D, 4'hF, aclk_edges + 1, aclk_edges + 40);
      step(4);
      core_reset_assert();
      step(6);
      align_to_axi();
      core_reset_release();
      wait_access(write_id);
      check_write_response(write_id);
      reg_check(ADDR_DROP);

      // during a table load: the command in flight is done everywhere or nowhere
      enter_load_mode();
      for (int n = 0; n < 40; n++) begin
        id = post_write(table_addr(n % 2, random_range(0, 255), random_range(0, 1)), random32(), 4'(random32()));
        if (n == 25) begin
          while (axi_ready_edge[id] == 0)
            step();
          step(random_range(1, 4));
          core_reset_assert();
          step(6);
          align_to_axi();
          core_reset_release();
          release_edge = aclk_edges;
          // a table access in the first cycle after the reset: load mode is gone
          write_id = post_write(table_addr(0, 1, 0), random32(), 4'hF, release_edge + 1, release_edge + 1);
          read_id = post_read(ADDR_CTRL, release_edge + 1);
          wait_access(id);
          wait_access(write_id);
          wait_access(read_id);
          if (axi_ready_edge[write_id] != release_edge + 4)
            fail($sformatf("first access after the core reset accepted at edge %0d, expected %0d",
                           axi_ready_edge[write_id], release_edge + 4));
          check_write_response(write_id);
          check_read_response(read_id, ADDR_CTRL);
          break;
        end
        wait_access(id);
        check_write_response(id);
      end
      check_counters();
      reg_check(ADDR_STATUS);
      send_random_frames(100, p);
      drain();
      enter_load_mode();
      resolve_uncertain();
      check_tables(TABLE_WORDS, TABLE_WORDS);
      exit_load_mode();
      send_random_frames(100, p);
      drain();
      check_counters();
      frames_expected_min = 500;
    endtask

    // AXI reset alone, in mid-traffic and during a table load
    task automatic run_reset_axi();
      profile_t p;
      int write_id;
      int read_id;
      int id;
      longint release_edge;

      start_bench();
      enter_load_mode();
      load_tables(TABLE_WORDS, 7);
      exit_load_mode();
      p = default_profile();
      p.beyond_percent = 60;

      for (int round = 0; round < 2; round++) begin
        // the last command before the reset is a counter write that frames then move on from
        reg_write(ADDR_BEYOND, 32'h40 + 32'(round));
        fork
          send_random_frames(300, p);
          begin
            step(90 + 41 * round);
            align_to_axi();
            if (round == 1) begin
              // accepted accesses are dropped without a response
              write_id = post_write(ADDR_DROP, 32'h99);
              read_id = post_read(ADDR_CONFLICT);
              while (!(axi_ready_edge[write_id] != 0 && axi_ready_edge[read_id] != 0))
                step();
              step(1);
            end
            axi_reset_assert();
            step(6 + 4 * round);
            align_to_axi();
            axi_reset_release();
            release_edge = aclk_edges;
            write_id = post_write(ADDR_CTRL, 32'h0000_0200, 4'b0010, release_edge + 1, release_edge + 1);
            read_id = post_read(ADDR_CTRL, release_edge + 1);
            wait_access(write_id);
            wait_access(read_id);
            if (axi_ready_edge[write_id] != release_edge + 4 || axi_ready_edge[read_id] != release_edge + 4)
              fail($sformatf("first access after the AXI reset accepted at edges %0d/%0d, expected %0d",
                             axi_ready_edge[write_id], axi_ready_edge[read_id], release_edge + 4));
            check_write_response(write_id);
            check_read_response(read_id, ADDR_CTRL);
          end
        join
        drain();
        resolve_uncertain();
        check_counters();
      end

      // during a table load: load mode stays, the command in flight is done everywhere or nowhere
      enter_load_mode();
      for (int n = 0; n < 40; n++) begin
        id = post_write(table_addr(n % 2, random_range(0, 255), random_range(0, 1)), random32(), 4'(random32()));
        if (n == 20) begin
          while (axi_ready_edge[id] == 0)
            step();
          step(random_range(1, 3));
          axi_reset_assert();
          step(5);
          align_to_axi();
          axi_reset_release();
          release_edge = aclk_edges;
          write_id = post_write(table_addr(1, 9, 1), random32(), 4'hF, release_edge + 1, release_edge + 1);
          read_id = post_read(table_addr(1, 9, 1), release_edge + 1);
          wait_access(write_id);
          wait_access(read_id);
          if (axi_ready_edge[write_id] != release_edge + 4)
            fail($sformatf("first access after the AXI reset accepted at edge %0d, expected %0d",
                           axi_ready_edge[write_id], release_edge + 4));
          check_write_response(write_id);
          check_read_response(read_id, table_addr(1, 9, 1));
          continue;
        end
        wait_access(id);
        check_write_response(id);
      end

      // a write with one of AW and W taken is dropped by the reset, master included: no effect, no response
      for (int half = 0; half < 2; half++) begin
        align_to_axi();
        if (half == 0)
          id = post_write(ADDR_CONFLICT, 32'h0DE0_0A00, 4'hF, aclk_edges + 1, aclk_edges + 400);
        else
          id = post_write(ADDR_CONFLICT, 32'h0DE0_0B00, 4'hF, aclk_edges + 400, aclk_edges + 1);
        while (!(axi_aw_ok[id] || axi_w_ok[id]))
          step();
        step(3 + 4 * half);
        axi_reset_assert();
        step(4);
        align_to_axi();
        axi_reset_release();
        release_edge = aclk_edges;
        // the next write sends first the half that the dropped one had not, so a leftover half would pair with it
        if (half == 0)
          write_id = post_write(ADDR_DROP, 32'h1357_0000, 4'hF, release_edge + 6, release_edge + 1);
        else
          write_id = post_write(ADDR_DROP, 32'h1357_0001, 4'hF, release_edge + 1, release_edge + 6);
        wait_access(write_id);
        check_write_response(write_id);
        reg_check(ADDR_CONFLICT);
        reg_check(ADDR_DROP);
      end

      // A table read is handed to the core, then an AXI reset pulse of one clk cycle follows. Unless the core
      // end of the toggle pair is reset too, it finishes the read after the request toggle went back to 0,
      // runs the read again as a new command and so delays the first access after the reset. The second pass
      // puts one access ahead, so that its table read is the third command after a reset whatever came before.
      reg_write(ADDR_CTRL, {21'b0, 3'd1, 7'b0, 1'b1}, 4'b0011);
      for (int pass = 0; pass < 2; pass++) begin
        if (pass == 1)
          reg_check(ADDR_STATUS);
        align_to_axi();
        id = post_read(table_addr(1, 9, 0));
        while (axi_ready_edge[id] == 0)
          step();
        // handshake at the next AXI edge, hand-off to the core at the one after
        step(3);
        axi_reset_assert();
        step();
        axi_reset_release();
        release_edge = aclk_edges;
        read_id = post_read(ADDR_CTRL, release_edge + 1);
        wait_access(read_id);
        if (axi_ready_edge[read_id] != release_edge + 4)
          fail($sformatf("first read after a short AXI reset accepted at edge %0d, expected %0d",
                         axi_ready_edge[read_id], release_edge + 4));
        if (axi_presented[read_id] != axi_ready_edge[read_id] + 4)
          fail($sformatf("first read after a short AXI reset answered at edge %0d, expected %0d",
                         axi_presented[read_id] - 1, axi_ready_edge[read_id] + 3));
        check_read_response(read_id, ADDR_CTRL);
      end

      reg_check(ADDR_CTRL);
      resolve_uncertain();
      check_tables(TABLE_WORDS, TABLE_WORDS);
      exit_load_mode();
      send_random_frames(150, p);
      drain();
      check_counters();
      frames_expected_min = 500;
    endtask

    function automatic void finish_bench();
      if (finishing)
        return;
      finishing = 1;
      if (expect_queue.size() != 0)
        fail($sformatf("%0d expected output frames never checked", expect_queue.size()));
      if (frames_checked < frames_expected_min)
        fail($sformatf("%0d output frames checked, at least %0d expected", frames_checked, frames_expected_min));
      $display("SUMMARY test %s: %0d cycles, %0d frames checked, %0d dropped, %0d AXI accesses, latency %0d, %0d errors",
               test_name, cycle, frames_checked, frames_dropped, axi_next_id, max_latency_seen, errors);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endfunction

    // Work of every falling clk edge: outputs, AXI master, idle frame pins
    function automatic void falling_edge();
      check_outputs();
      if (s_axi_aclk === 1'b0)
        axi_step();
      pin_seg_valid = 1'b0;
      pin_seg_sector = 5'(random32());
      for (int k = 0; k < 24; k++)
        pin_seg_data[32*k +: 32] = random32();
      for (int j = 0; j < CANDIDATES; j++)
        pin_cand_data[32*j +: 32] = random32();
      if (errors > 60)
        finish_bench();
    endfunction

    // Four-state checks of the control outputs
    function automatic void xcheck();
      if (xcheck_armed) begin
        if ($isunknown({out_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
          fail($sformatf("unknown control output: out_valid %b awready %b wready %b arready %b bvalid %b rvalid %b",
                         out_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
        if (out_valid !== 1'b1 && (out_sector !== '0 || out_data !== '0))
          fail($sformatf("out_sector %h out_data %h while out_valid is low", out_sector, out_data));
      end
    endfunction

    task automatic main();
      int seed;
  
      errors = 0;
      finishing = 0;
      lanes = CANDIDATES - 1;
      frames_checked = 0;
      frames_dropped = 0;
      frames_expected_min = 1;
      max_latency_seen = 0;
      scoreboard_armed = 0;
      xcheck_armed = 0;
      load_state = 0;
      maybe_group = 0;
      maybe_entering = 0;
      maybe_switched = 0;
      core_accept_from = 0;
      last_accepted_drive = -100;
      measure_on = 0;
      measure_first = 0;
      measure_last = 0;
      measure_frames = 0;
      probe_armed = 0;
      probe_drive = 0;
      probe_latency = -1;
      axi_next_id = 0;
      reset_epoch = 0;
      bready_mode = 0;
      rready_mode = 0;
      axi_checks_armed = 0;
      axi_block_start = 0;
      axi_block_until = 0;
      axi_unblocked_edge = 0;
      prev_bvalid_held = 0;
      prev_rvalid_held = 0;
      prev_bresp = '0;
      prev_rresp = '0;
      prev_rdata = '0;
      axi_reset_seen = 0;
      sector_next = 0;
      ctrl_load = 0;
      ctrl_read_lane = 0;
      model_load_ready = 0;
      for (int c = 0; c < 3; c++) begin
        counter_model[c] = '0;
      end
      for (int w = 0; w < TABLE_WORDS; w++) begin
        window_model[w] = '0;
        pt_model[w] = '0;
        window_known[w] = '0;
        pt_known[w] = '0;
        window_broadcast[w] = 0;
        pt_broadcast[w] = 0;
        roi_pool[w] = 0;
      end
      pin_rst_n = 1'b0;
      pin_s_axi_aresetn = 1'b0;
      pin_seg_valid = 1'b0;
      pin_seg_sector = '0;
      pin_seg_data = '0;
      pin_cand_data = '0;
  
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
      void'(random32());
      test_name = "workload";
      void'($value$plusargs("test=%s", test_name));
      $display("NOTE test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
  
      @(tick);
      case (test_name)
        "workload": run_workload();
        "r1_stale": run_r1_stale();
        "reset_core": run_reset_core();
        "reset_axi": run_reset_axi();
        "table_rmw": run_table_rmw();
        "rw_collide": run_rw_collide();
        "beyond_lane": run_beyond_lane();
        "load_mode": run_load_mode();
        "counters": run_counters();
        "axi_errors": run_axi_errors();
        "arbitration": run_arbitration(0);
        "match_edges": run_arbitration(1);
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      step(4);
      finish_bench();
    endtask

  endclass

  bench_t bench = new;

  // Ticks: every falling clk edge checks outputs, runs the AXI master and idles the frame pins
  // Inputs written inside a class method are not seen by combinational logic in every simulator,
  // so module code copies the pin values, a quarter period after the tests have run.
  always @(negedge clk) begin
    bench.falling_edge();
    bench.xcheck();
    -> tick;
    #(period_ns / 4.0);
    drive_pins();
  end

  function automatic void drive_pins();
    rst_n = bench.pin_rst_n;
    s_axi_aresetn = bench.pin_s_axi_aresetn;
    seg_valid = bench.pin_seg_valid;
    seg_sector = bench.pin_seg_sector;
    seg_data = bench.pin_seg_data;
    cand_data = bench.pin_cand_data;
    s_axi_awaddr = bench.pin_s_axi_awaddr;
    s_axi_awvalid = bench.pin_s_axi_awvalid;
    s_axi_wdata = bench.pin_s_axi_wdata;
    s_axi_wstrb = bench.pin_s_axi_wstrb;
    s_axi_wvalid = bench.pin_s_axi_wvalid;
    s_axi_bready = bench.pin_s_axi_bready;
    s_axi_araddr = bench.pin_s_axi_araddr;
    s_axi_arvalid = bench.pin_s_axi_arvalid;
    s_axi_rready = bench.pin_s_axi_rready;
    scan_en = bench.pin_scan_en;
    test_mode = bench.pin_test_mode;
    scan_in = bench.pin_scan_in;
  endfunction

  // Both resets from time 0
  initial begin
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    seg_valid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    bench.main();
  end

  always @(posedge clk)
    if (cycle > WATCHDOG_CYCLES) begin
      bench.fail("watchdog: the run did not finish");
      bench.finish_bench();
    end

endmodule
