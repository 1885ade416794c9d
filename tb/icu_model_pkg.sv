// Reference model of the coincidence unit, one frame at a time

`timescale 1ns/1ps

// The three large functions carry a no-inline mark, which halves the bench's compile time.
package icu_model_pkg;

  localparam int SEGMENTS = 24;
  localparam int CANDIDATES = 6;
  localparam int TABLE_WORDS = 256;

  typedef logic [63:0] table_t [TABLE_WORDS];

  typedef struct {
    bit match;
    int index;
    int score;
    int quality;
    int pt_entry;
  } match_t;

  typedef struct {
    bit valid;
    int index;
    int score;
    int quality;
    int pt_entry;
  } pick_t;

  typedef struct {
    bit lane_valid   [CANDIDATES];
    pick_t best      [CANDIDATES];
    pick_t second    [CANDIDATES];
    bit win1         [CANDIDATES];
    bit win2         [CANDIDATES];
    logic [191:0] out_data;
    int conflict_inc;
    int beyond_inc;
  } frame_result_t;

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int minimum(int a, int b);
    return a < b ? a : b;
  endfunction

  // One segment against one window
  function automatic match_t match_segment(logic [31:0] segment, logic [63:0] window, bit lane_valid, int index); /*verilator no_inline_task*/
    match_t result;
    int phi;
    int eta;
    int bend;
    int dphi;
    int deta;
    int pred;
    int dbend;
    int shift;
    bit pos;
    bit ang;

    phi = int'(segment[11:0]);
    eta = int'(segment[18:12]);
    bend = int'($signed(segment[26:19]));
    dphi = phi - int'(window[11:0]);
    deta = eta - int'(window[26:20]);
    shift = int'(window[50:48]);
    pred = int'($signed(window[40:33])) + (dphi >>> shift);
    dbend = bend - pred;

    pos = magnitude(dphi) <= int'(window[19:12]) && magnitude(deta) <= int'(window[32:27]);
    ang = magnitude(dbend) <= int'(window[47:41]);

    result.match = lane_valid && segment[31] && window[54] && pos && ang;
    result.index = index;
    result.score = (magnitude(dphi) >> 3) + magnitude(deta) + magnitude(dbend);
    result.quality = int'(segment[30:27]);
    result.pt_entry = int'(window[53:51]) * 64 + minimum(3, magnitude(deta) >> 3) * 16 + minimum(15, magnitude(dphi) >> 4);
    return result;
  endfunction

  // Selection order: quality, then score, then index
  function automatic bit better(match_t a, match_t b);
    if (a.quality != b.quality)
      return a.quality > b.quality;
    if (a.score != b.score)
      return a.score < b.score;
    return a.index < b.index;
  endfunction

  function automatic pick_t as_pick(match_t m);
    pick_t p;
    p.valid = 1'b1;
    p.index = m.index;
    p.score = m.score;
    p.quality = m.quality;
    p.pt_entry = m.pt_entry;
    return p;
  endfunction

  function automatic void select_top2(match_t segment_matches [SEGMENTS], output pick_t best, output pick_t second); /*verilator no_inline_task*/
    match_t leader;
    match_t runner_up;
    bit have_first;
    bit have_second;

    have_first = 0;
    have_second = 0;
    leader = segment_matches[0];
    runner_up = segment_matches[0];
    for (int k = 0; k < SEGMENTS; k++) begin
      if (!segment_matches[k].match)
        continue;
      if (!have_first || better(segment_matches[k], leader)) begin
        runner_up = leader;
        have_second = have_first;
        leader = segment_matches[k];
        have_first = 1;
      end else if (!have_second || better(segment_matches[k], runner_up)) begin
        runner_up = segment_matches[k];
        have_second = 1;
      end
    end

    best = '{default: 0};
    second = '{default: 0};
    if (have_first)
      best = as_pick(leader);
    if (have_second)
      second = as_pick(runner_up);
  endfunction

  function automatic logic [31:0] pt_entry_word(table_t pt_table, int entry);
    logic [63:0] word;
    word = pt_table[entry >> 1];
    return (entry & 1) ? word[63:32] : word[31:0];
  endfunction

  function automatic logic [31:0] pass_through(logic [31:0] candidate);
    logic [31:0] word;
    word = '0;
    word[7:0] = candidate[7:0];
    word[9:8] = candidate[9:8];
    word[18] = candidate[10];
    word[31] = 1'b1;
    return word;
  endfunction

  // Whole frame: lanes, arbitration, pT lookup and output format
  function automatic frame_result_t model_frame(logic [767:0] seg_data, logic [191:0] cand_data,
                                                table_t window_table, table_t pt_table, int lanes); /*verilator no_inline_task*/
    frame_result_t r;
    match_t segment_matches [SEGMENTS];
    bit claim [CANDIDATES];
    bit lose1 [CANDIDATES];
    bit fallback [CANDIDATES];

    r.out_data = '0;
    r.conflict_inc = 0;
    r.beyond_inc = 0;

    // per-lane match and selection
    for (int i = 0; i < CANDIDATES; i++) begin
      logic [31:0] candidate;
      candidate = cand_data[32*i +: 32];
      r.lane_valid[i] = i < lanes && candidate[31];
      r.best[i] = '{default: 0};
      r.second[i] = '{default: 0};
      r.win1[i] = 0;
      r.win2[i] = 0;
      claim[i] = 0;
      lose1[i] = 0;
      fallback[i] = 0;
      if (!r.lane_valid[i])
        continue;
      for (int k = 0; k < SEGMENTS; k++)
        segment_matches[k] = match_segment(seg_data[32*k +: 32], window_table[candidate[7:0]], 1'b1, k);
      select_top2(segment_matches, r.best[i], r.second[i]);
    end

    // first round
    for (int i = 0; i < CANDIDATES; i++)
      claim[i] = r.lane_valid[i] && r.best[i].valid;
    for (int i = 0; i < CANDIDATES; i++) begin
      r.win1[i] = claim[i];
      for (int j = 0; j < CANDIDATES; j++)
        if (j != i && claim[i] && claim[j] && r.best[j].index == r.best[i].index)
          if (!(r.best[i].score < r.best[j].score || (r.best[i].score == r.best[j].score && i < j)))
            r.win1[i] = 0;
      lose1[i] = claim[i] && !r.win1[i];
    end

    // fallback round
    for (int i = 0; i < CANDIDATES; i++) begin
      fallback[i] = lose1[i] && r.second[i].valid;
      for (int j = 0; j < CANDIDATES; j++)
        if (claim[j] && r.best[j].index == r.second[i].index)
          fallback[i] = 0;
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      r.win2[i] = fallback[i];
      for (int j = 0; j < CANDIDATES; j++)
        if (j != i && fallback[i] && fallback[j] && r.second[j].index == r.second[i].index)
          if (!(r.second[i].score < r.second[j].score || (r.second[i].score == r.second[j].score && i < j)))
            r.win2[i] = 0;
    end

    // output words
    for (int j = 0; j < CANDIDATES; j++) begin
      logic [31:0] candidate;
      logic [31:0] word;
      logic [31:0] entry;
      pick_t chosen;
      int pt_class;

      candidate = cand_data[32*j +: 32];
      if (!candidate[31])
        continue;
      word = pass_through(candidate);
      if (j >= lanes) begin
        word[25] = 1'b1;
        r.beyond_inc++;
      end else if (r.win1[j] || r.win2[j]) begin
        chosen = r.win1[j] ? r.best[j] : r.second[j];
        entry = pt_entry_word(pt_table, chosen.pt_entry);
        pt_class = int'(candidate[9:8]);
        word[14:10] = entry[8*pt_class +: 5];
        word[17:15] = entry[8*pt_class+5 +: 3];
        word[23:19] = chosen.index[4:0];
        word[24] = r.win2[j];
        word[26] = 1'b1;
      end
      if (lose1[j])
        r.conflict_inc++;
      r.out_data[32*j +: 32] = word;
    end
    return r;
  endfunction

  // Counters and register writes
  function automatic logic [31:0] saturating_add(logic [31:0] value, int increment);
    longint sum;
    sum = longint'(value) + longint'(increment);
    return sum > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    merged = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        merged[8*b +: 8] = data[8*b +: 8];
    return merged;
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    logic [31:0] mask;
    for (int b = 0; b < 4; b++)
      mask[8*b +: 8] = {8{strobe[b]}};
    return mask;
  endfunction

endpackage
