// Top-level testbench of pkd_pair, driven by the pair_*.case files in tests/cases
`timescale 1ns/1ps

module pkd_pair_tb;

  localparam int K = 24;
  localparam int COPIES = 2;
  localparam int UPPER = 0;
  localparam int LOWER = 1;
  localparam int CONTROL = 4;
  localparam int UP = 5;
  localparam int STREAMS = 6;
  localparam int NEEDS = 7;
  localparam int ERROR_LIMIT = 5;
  localparam int RESET_LEAD = 3;
  localparam int POWER_UP = 4;
  localparam int RESET_LAG = 2;

  // expected list kinds
  localparam int OPTIONAL = 0;
  localparam int CHECKED = 1;
  localparam int CUT = 2;

  // case file items
  typedef enum logic [1:0] {DATA, WAIT, RESET, SET} kind_t;

  typedef struct packed {
    kind_t kind;
    logic [NEEDS-1:0][31:0] need;
    int delay;
    logic [63:0] a;
    logic [63:0] b;
  } item_t;

  // ports
  logic clk = 1'b0;
  // Reset is asserted a few edges after power-up. In a two-state simulation a reset synchronizer that powers up at
  // 0 would otherwise never give its flops an edge, and those on gated clocks would keep their power-up values.
  logic [1:0] rst_n = 2'b11;
  logic [1:0] map_valid = 2'b00;
  logic [1:0] map_ready;
  logic [23:0] map_addr = '0;
  logic [63:0] map_data = '0;
  logic [1:0] coord_valid = 2'b00;
  logic [1:0] coord_ready;
  logic [31:0] coord_data = '0;
  logic chain_in_valid = 1'b0;
  logic chain_in_ready;
  logic chain_in_last = 1'b0;
  logic [3:0] chain_in_frame = '0;
  logic [47:0] chain_in_data = '0;
  logic chain_out_valid;
  logic chain_out_ready = 1'b0;
  logic chain_out_last;
  logic [3:0] chain_out_frame;
  logic [47:0] chain_out_data;
  logic [15:0] scan_out;

  pkd_pair dut (
    .clk(clk),
    .rst_n(rst_n),
    .map_valid(map_valid),
    .map_ready(map_ready),
    .map_addr(map_addr),
    .map_data(map_data),
    .coord_valid(coord_valid),
    .coord_ready(coord_ready),
    .coord_data(coord_data),
    .chain_in_valid(chain_in_valid),
    .chain_in_ready(chain_in_ready),
    .chain_in_last(chain_in_last),
    .chain_in_frame(chain_in_frame),
    .chain_in_data(chain_in_data),
    .chain_out_valid(chain_out_valid),
    .chain_out_ready(chain_out_ready),
    .chain_out_last(chain_out_last),
    .chain_out_frame(chain_out_frame),
    .chain_out_data(chain_out_data),
    .scan_en(2'b00),
    .test_mode(2'b00),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // clock
  real period_ns = 8.333;
  string test_name = "";

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // run state
  item_t items[$];
  string set_names[$];
  int next_of[$];
  int head[STREAMS];
  int tail[STREAMS];
  logic wait_armed[STREAMS];
  int wait_release[STREAMS];
  int count[4];
  int out_count = 0;
  int up_count = 0;
  int up_held = 0;
  logic upstream_driven = 1'b0;
  int edge_count = 0;
  int errors = 0;

  logic [3:0] expected_frame[$];
  int expected_kind[$];
  int expected_label[$];
  logic expected_done[$];
  logic [47:0] expected_word[$];
  int expected_fill = 0;

  // parameters from the case file
  int gap_map[COPIES];
  int gap_coord[COPIES];
  int gap_up = 0;
  int stall_out = 0;
  int map_interval = 1;
  int watchdog = 200000;
  int quiet = 200;
  int seed = 1;
  int initial_reset = 8;

  // resets, edges numbered from the first rising edge
  logic reset_driving[COPIES];
  int reset_release_at[COPIES];
  int low_edge[COPIES];
  int high_edge[COPIES];
  logic reset_seen[COPIES];
  logic previous_rst[COPIES];
  logic streams_open[COPIES];
  logic outputs_known[COPIES];
  int resets_done[COPIES];
  int map_last_edge[COPIES];

  // chain-out consumer
  logic [47:0] collected[K];
  int collected_count = 0;
  logic [3:0] collected_frame = '0;
  logic out_hold = 1'b0;
  logic [52:0] out_held_word = '0;
  int lists_checked = 0;
  int lists_cut = 0;
  int lists_optional = 0;
  int quiet_since = -1;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL: %s: edge %0d: %s", test_name, edge_count, text);
  endfunction

  // case file
  //   P name value          setting before the first edge (S: in turn, on the control stream)
  //   M copy addr data      map word              C copy word        coordinate word
  //   U frame last data     word of the list from above, into u_upper's chain in
  //   R copy cycles         reset of one copy (control stream)
  //   W stream map0 coord0 map1 coord1 out resets0 resets1 delay
  //                         hold a stream until the transfer and reset counts reach these
  //   E frame kind label    an expected list of u_lower, followed by K lines X data
  // Streams are 0 map and 1 coordinate of u_upper, 2 map and 3 coordinate of u_lower, 4 control and 5 upstream.
  // Numbers in M, C, U, E and X are hex. An E of kind 0 may be lost to a reset, kind 1 must match, and a run of
  // kind 2 lines with one frame lists the outcomes of a list cut by a reset above, any one of which must match.
  function automatic void append(int stream, item_t item);
    items.push_back(item);
    next_of.push_back(-1);
    if (tail[stream] < 0)
      head[stream] = items.size() - 1;
    else
      next_of[tail[stream]] = items.size() - 1;
    tail[stream] = items.size() - 1;
  endfunction

  function automatic void set_parameter(string name, int value);
    case (name)
      "seed": seed = value;
      "gap_map0": gap_map[UPPER] = value;
      "gap_map1": gap_map[LOWER] = value;
      "gap_coord0": gap_coord[UPPER] = value;
      "gap_coord1": gap_coord[LOWER] = value;
      "gap_up": gap_up = value;
      "stall_out": stall_out = value;
      "map_interval": map_interval = value;
      "watchdog": watchdog = value;
      "quiet": quiet = value;
      "initial_reset": initial_reset = value;
      "depth": if (value != K) fail($sformatf("case written for depth %0d, bench has %0d", value, K));
      default: fail($sformatf("unknown parameter %s", name));
    endcase
  endfunction

  function automatic void load(string path);
    int fd;
    string line;
    string rest;
    string name;
    item_t item;
    int stream;
    int copy;
    int value;
    int need[NEEDS + 2];
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    int fields;
    int wanted;
    int line_number = 0;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end

    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (line.len() < 1 || line.getc(0) == "#" || line.getc(0) == "\n")
        continue;
      rest = line.len() > 2 ? line.substr(2, line.len() - 1) : "";
      item = '0;
      stream = CONTROL;
      copy = 0;
      case (line.getc(0))
        "M": begin
          wanted = 3;
          fields = $sscanf(rest, "%d %h %h", copy, a, b);
          item.kind = DATA;
          item.a = a;
          item.b = b;
          stream = 2 * copy;
        end
        "C": begin
          wanted = 2;
          fields = $sscanf(rest, "%d %h", copy, a);
          item.kind = DATA;
          item.a = a;
          stream = 2 * copy + 1;
        end
        "U": begin
          wanted = 3;
          fields = $sscanf(rest, "%h %h %h", a, b, c);
          item.kind = DATA;
          item.a = 64'({a[3:0], b[0]});
          item.b = c;
          stream = UP;
          upstream_driven = 1'b1;
        end
        "R": begin
          wanted = 2;
          fields = $sscanf(rest, "%d %d", copy, value);
          item.kind = RESET;
          item.a = 64'(copy);
          item.b = 64'(value);
        end
        "W": begin
          wanted = NEEDS + 2;
          fields = $sscanf(rest, "%d %d %d %d %d %d %d %d %d", need[0], need[1], need[2], need[3], need[4], need[5],
                           need[6], need[7], need[8]);
          stream = need[0];
          item.kind = WAIT;
          for (int n = 0; n < NEEDS; n++)
            item.need[n] = need[n + 1];
          item.delay = need[NEEDS + 1];
        end
        "P", "S": begin
          wanted = 2;
          fields = $sscanf(rest, "%s %d", name, value);
          item.kind = SET;
          item.a = 64'(value);
          item.b = 64'(set_names.size());
          set_names.push_back(name);
        end
        "E": begin
          wanted = 3;
          fields = $sscanf(rest, "%h %d %d", a, value, need[0]);
          if (expected_fill != 0)
            fail($sformatf("%s line %0d: expected list cut short", path, line_number));
          if (value < OPTIONAL || value > CUT)
            fields = 0;
          expected_frame.push_back(a[3:0]);
          expected_kind.push_back(value);
          expected_label.push_back(need[0]);
          expected_done.push_back(1'b0);
          expected_fill = K;
        end
        "X": begin
          wanted = 1;
          fields = $sscanf(rest, "%h", a);
          if (expected_fill == 0)
            fail($sformatf("%s line %0d: word outside a list", path, line_number));
          else
            expected_fill--;
          expected_word.push_back(a[47:0]);
        end
        default: begin
          wanted = 1;
          fields = 0;
        end
      endcase

      if (fields != wanted || stream < 0 || stream >= STREAMS || copy < 0 || copy >= COPIES) begin
        fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, line));
        break;
      end

      if (line.getc(0) == "P")
        set_parameter(name, value);
      else if (line.getc(0) != "E" && line.getc(0) != "X")
        append(stream, item);
    end
    $fclose(fd);

    if (expected_fill != 0)
      fail($sformatf("%s: last expected list cut short", path));
  endfunction

  // stream heads
  function automatic logic wait_met(item_t item);
    return count[0] >= item.need[0] && count[1] >= item.need[1] && count[2] >= item.need[2]
        && count[3] >= item.need[3] && out_count >= item.need[4] && resets_done[UPPER] >= item.need[5]
        && resets_done[LOWER] >= item.need[6];
  endfunction

  // Walks a stream past its waits, resets and settings. Returns 1 when the head is a data item that may be offered.
  function automatic logic advance(int stream);
    item_t item;
    int copy;
    while (head[stream] >= 0) begin
      item = items[head[stream]];
      case (item.kind)
        WAIT: begin
          if (!wait_armed[stream]) begin
            if (!wait_met(item))
              return 1'b0;
            wait_armed[stream] = 1'b1;
            wait_release[stream] = edge_count + item.delay;
          end
          if (edge_count < wait_release[stream])
            return 1'b0;
          wait_armed[stream] = 1'b0;
        end
        SET: set_parameter(set_names[item.b], int'(item.a));
        RESET: begin
          copy = int'(item.a);
          if (reset_driving[copy] || edge_count < high_edge[copy] + RESET_LAG + 1)
            return 1'b0;
          reset_driving[copy] = 1'b1;
          reset_release_at[copy] = edge_count + int'(item.b);
          $display("edge %0d: %s reset for %0d cycles", edge_count, copy == UPPER ? "u_upper" : "u_lower", item.b);
        end
        default: return 1'b1;
      endcase
      head[stream] = next_of[head[stream]];
    end
    return 1'b0;
  endfunction

  function automatic void pop(int stream);
    head[stream] = next_of[head[stream]];
  endfunction

  // expected lists
  function automatic logic list_is(int e);
    for (int i = 0; i < K; i++)
      if (collected[i] !== expected_word[e * K + i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void show_list(int e);
    for (int i = 0; i < K; i++)
      if (e < 0)
        $display("  word %2d: %012h", i, collected[i]);
      else
        $display("  word %2d: %012h  expected %012h%s", i, collected[i], expected_word[e * K + i],
                 collected[i] === expected_word[e * K + i] ? "" : "  <<");
  endfunction

  function automatic void take_list(logic [3:0] frame);
    int found = -1;
    int last;
    int matched = -1;

    // Lists leave in frame order, and only a list that a reset may have lost can be skipped.
    for (int e = 0; e < expected_frame.size(); e++) begin
      if (expected_done[e])
        continue;
      if (expected_frame[e] == frame) begin
        found = e;
        break;
      end
      if (expected_kind[e] != OPTIONAL) begin
        fail($sformatf("list of frame %0d arrived while the list of frame %0d is still due", frame,
                       expected_frame[e]));
        show_list(-1);
        return;
      end
    end
    if (found < 0) begin
      fail($sformatf("list of frame %0d was not expected", frame));
      show_list(-1);
      return;
    end
    for (int e = 0; e < found; e++)
      expected_done[e] = 1'b1;

    last = found;
    if (expected_kind[found] == CUT)
      while (last + 1 < expected_frame.size() && expected_kind[last + 1] == CUT && expected_frame[last + 1] == frame)
        last++;
    for (int e = found; e <= last; e++) begin
      expected_done[e] = 1'b1;
      if (matched < 0 && list_is(e))
        matched = e;
    end

    case (expected_kind[found])
      OPTIONAL: begin
        lists_optional++;
        $display("edge %0d: list of frame %0d taken, not checked (lost to a reset)", edge_count, frame);
      end
      CHECKED: begin
        if (matched < 0) begin
          fail($sformatf("list of frame %0d differs from the model", frame));
          show_list(found);
        end else begin
          lists_checked++;
          $display("edge %0d: list of frame %0d matches", edge_count, frame);
        end
      end
      default: begin
        if (matched < 0) begin
          fail($sformatf("list of frame %0d is none of the %0d lists cut after 1 to %0d upstream words", frame,
                         last - found + 1, K - 1));
          show_list(-1);
        end else begin
          lists_checked++;
          lists_cut++;
          $display("edge %0d: list of frame %0d matches the list cut after %0d upstream words", edge_count, frame,
                   expected_label[matched]);
        end
      end
    endcase
  endfunction

  function automatic logic lists_pending();
    for (int e = 0; e < expected_frame.size(); e++)
      if (expected_kind[e] != OPTIONAL && !expected_done[e])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void report_pending();
    for (int s = 0; s < STREAMS; s++)
      if (head[s] >= 0)
        $display("  stream %0d stopped at item %0d (kind %s), counts %0d %0d %0d %0d up %0d out %0d", s, head[s],
                 items[head[s]].kind.name(), count[0], count[1], count[2], count[3], up_count, out_count);
    for (int e = 0; e < expected_frame.size(); e++)
      if (expected_kind[e] != OPTIONAL && !expected_done[e])
        $display("  list %0d of frame %0d never arrived", e, expected_frame[e]);
    if (collected_count != 0)
      $display("  %0d words of a list of frame %0d held", collected_count, collected_frame);
  endfunction

  function automatic logic in_reset_window(int copy, int at);
    if (!reset_seen[copy])
      return 1'b0;
    if (high_edge[copy] > low_edge[copy])
      return at >= low_edge[copy] + RESET_LEAD && at <= high_edge[copy] + RESET_LAG;
    return at >= low_edge[copy] + RESET_LEAD;
  endfunction

  // the end of a run
  task automatic finish_run();
    if (lists_checked == 0)
      fail("no list was checked");
    $display("lists checked %0d (%0d cut), not checked %0d, cycles %0d", lists_checked, lists_cut, lists_optional,
             edge_count);
    if (upstream_driven)
      $display("upstream words %0d, held %0d cycles with chain_in_ready low", up_count, up_held);
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s: %0d errors", test_name, errors);
    $finish;
  endtask

  initial begin
    string path;
    for (int s = 0; s < STREAMS; s++) begin
      head[s] = -1;
      tail[s] = -1;
      wait_armed[s] = 1'b0;
    end
    for (int s = 0; s < 4; s++)
      count[s] = 0;
    for (int copy = 0; copy < COPIES; copy++) begin
      gap_map[copy] = 0;
      gap_coord[copy] = 0;
      reset_driving[copy] = 1'b1;
      low_edge[copy] = 0;
      high_edge[copy] = -100;
      reset_seen[copy] = 1'b0;
      previous_rst[copy] = 1'b1;
      streams_open[copy] = 1'b0;
      outputs_known[copy] = 1'b0;
      resets_done[copy] = 0;
      map_last_edge[copy] = -100;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    path = {"tests/cases/", test_name, ".case"};
    load(path);
    if (errors != 0) begin
      $display("BENCH FAIL: %s: the case file cannot be used", test_name);
      $finish;
    end
    void'($urandom(seed));
    $display("%s: %0d items, %0d expected lists, period %0.3f ns", test_name, items.size(), expected_frame.size(),
             period_ns);
    for (int copy = 0; copy < COPIES; copy++)
      reset_release_at[copy] = POWER_UP + initial_reset;
  end

  // The bench samples every port at the rising edge and drives its own inputs with nonblocking assignments, so
  // the pair and the bench see the same values at each edge.
  always @(posedge clk) begin
    logic [1:0] map_fire;
    logic [1:0] coord_fire;
    logic up_fire;
    logic out_fire;
    logic [52:0] out_word;
    logic [2:0] handshake;
    logic offer;
    int stream;

    edge_count++;
    map_fire = map_valid & map_ready;
    coord_fire = coord_valid & coord_ready;
    up_fire = chain_in_valid && chain_in_ready;
    out_fire = chain_out_valid && chain_out_ready;
    out_word = {chain_out_last, chain_out_frame, chain_out_data};

    // resets at the ports
    for (int copy = 0; copy < COPIES; copy++) begin
      if (!rst_n[copy] && (previous_rst[copy] || !reset_seen[copy])) begin
        low_edge[copy] = edge_count;
        reset_seen[copy] = 1'b1;
      end
      if (rst_n[copy] && !previous_rst[copy])
        high_edge[copy] = edge_count;
      previous_rst[copy] = rst_n[copy];

      handshake = {map_ready[copy], coord_ready[copy], copy == UPPER ? chain_in_ready : chain_out_valid};
      if (in_reset_window(copy, edge_count)) begin
        outputs_known[copy] = 1'b1;
        if (handshake != 3'b000)
          fail($sformatf("copy %0d in reset (low at edge %0d): map_ready %b coord_ready %b %s %b", copy,
                         low_edge[copy], handshake[2], handshake[1],
                         copy == UPPER ? "chain_in_ready" : "chain_out_valid", handshake[0]));
        if (copy == LOWER && edge_count == low_edge[copy] + RESET_LEAD && collected_count != 0) begin
          $display("edge %0d: drain of frame %0d cut by the reset after %0d words", edge_count, collected_frame,
                   collected_count);
          collected_count = 0;
        end
        map_fire[copy] = 1'b0;
        coord_fire[copy] = 1'b0;
        if (copy == UPPER)
          up_fire = 1'b0;
        if (copy == LOWER)
          out_fire = 1'b0;
      end

      if (reset_seen[copy] && high_edge[copy] > low_edge[copy] && edge_count == high_edge[copy] + RESET_LAG + 1) begin
        if (!map_ready[copy] || !coord_ready[copy] || (copy == UPPER && !chain_in_ready))
          fail($sformatf("copy %0d, first edge after reset (high at edge %0d): map_ready %b coord_ready %b%s", copy,
                         high_edge[copy], map_ready[copy], coord_ready[copy],
                         copy == UPPER ? $sformatf(" chain_in_ready %b", chain_in_ready) : ""));
        if (map_valid[copy] || coord_valid[copy])
          $display("edge %0d: copy %0d, first edge after reset, taken: map %b coord %b", edge_count, copy,
                   map_fire[copy], coord_fire[copy]);
      end
      if (reset_seen[copy] && high_edge[copy] > low_edge[copy] && edge_count == high_edge[copy] + RESET_LAG) begin
        if (streams_open[copy])
          resets_done[copy]++;
        streams_open[copy] = 1'b1;
      end
    end

    // The outputs hold their power-up values until the first reset reaches them, so nothing is judged before.
    if (!outputs_known[LOWER])
      out_fire = 1'b0;

    // chain-out handshake: a word offered and not taken stays, unless u_lower is reset
    if (out_hold && !in_reset_window(LOWER, edge_count)) begin
      if (!chain_out_valid)
        fail("chain_out_valid withdrawn before the word was taken");
      else if (out_word !== out_held_word)
        fail($sformatf("chain-out word changed from %h to %h while waiting", out_held_word, out_word));
    end
    out_hold = outputs_known[LOWER] && chain_out_valid && !chain_out_ready && !in_reset_window(LOWER, edge_count);
    out_held_word = out_word;

    // transfers
    for (int copy = 0; copy < COPIES; copy++) begin
      if (map_fire[copy]) begin
        count[2 * copy]++;
        map_last_edge[copy] = edge_count;
        pop(2 * copy);
      end
      if (coord_fire[copy]) begin
        count[2 * copy + 1]++;
        pop(2 * copy + 1);
      end
    end
    if (up_fire) begin
      up_count++;
      pop(UP);
    end else if (chain_in_valid && outputs_known[UPPER] && !in_reset_window(UPPER, edge_count)) begin
      up_held++;
    end
    if (out_fire) begin
      out_count++;
      if (collected_count != 0 && chain_out_frame != collected_frame)
        fail($sformatf("list of frame %0d changed to frame %0d after %0d words", collected_frame, chain_out_frame,
                       collected_count));
      collected_frame = chain_out_frame;
      collected[collected_count] = chain_out_data;
      collected_count++;
      if (chain_out_last && collected_count != K) begin
        fail($sformatf("list of frame %0d ended after %0d words", collected_frame, collected_count));
        collected_count = 0;
      end else if (!chain_out_last && collected_count == K) begin
        fail($sformatf("word %0d of the list of frame %0d has no last flag", K, collected_frame));
        collected_count = 0;
      end else if (chain_out_last) begin
        take_list(collected_frame);
        collected_count = 0;
      end
    end

    // resets from the control stream
    void'(advance(CONTROL));
    for (int copy = 0; copy < COPIES; copy++) begin
      if (reset_driving[copy] && edge_count >= reset_release_at[copy]) begin
        reset_driving[copy] = 1'b0;
        rst_n[copy] <= 1'b1;
      end else if (reset_driving[copy] && edge_count >= POWER_UP) begin
        rst_n[copy] <= 1'b0;
      end
    end

    // integrators and CFAR engines
    for (int copy = 0; copy < COPIES; copy++) begin
      stream = 2 * copy;
      offer = streams_open[copy] && advance(stream) && edge_count + 1 - map_last_edge[copy] >= map_interval;
      if (map_valid[copy] && !map_fire[copy]) begin
        map_valid[copy] <= 1'b1;
      end else if (offer && ($urandom % 100) >= gap_map[copy]) begin
        map_valid[copy] <= 1'b1;
        map_addr[12 * copy +: 12] <= items[head[stream]].a[11:0];
        map_data[32 * copy +: 32] <= items[head[stream]].b[31:0];
      end else begin
        map_valid[copy] <= 1'b0;
        map_addr[12 * copy +: 12] <= 12'($urandom);
        map_data[32 * copy +: 32] <= $urandom;
      end

      stream = 2 * copy + 1;
      offer = streams_open[copy] && advance(stream);
      if (coord_valid[copy] && !coord_fire[copy]) begin
        coord_valid[copy] <= 1'b1;
      end else if (offer && ($urandom % 100) >= gap_coord[copy]) begin
        coord_valid[copy] <= 1'b1;
        coord_data[16 * copy +: 16] <= items[head[stream]].a[15:0];
      end else begin
        coord_valid[copy] <= 1'b0;
        coord_data[16 * copy +: 16] <= 16'($urandom);
      end
    end

    // the copy above u_upper
    // Only runs with upstream words draw numbers here. Verilator calls $urandom even when the left side of && is
    // false, and the other runs keep their gaps and stalls this way.
    if (upstream_driven) begin
      offer = streams_open[UPPER] && advance(UP);
      if (chain_in_valid && !up_fire) begin
        chain_in_valid <= 1'b1;
      end else if (offer && ($urandom % 100) >= gap_up) begin
        chain_in_valid <= 1'b1;
        chain_in_frame <= items[head[UP]].a[4:1];
        chain_in_last <= items[head[UP]].a[0];
        chain_in_data <= items[head[UP]].b[47:0];
      end else begin
        chain_in_valid <= 1'b0;
        chain_in_frame <= 4'($urandom);
        chain_in_last <= 1'($urandom);
        chain_in_data <= {16'($urandom), 32'($urandom)};
      end
    end

    // consumer below u_lower
    chain_out_ready <= ($urandom % 100) >= stall_out;

    // the end
    if (errors >= ERROR_LIMIT) begin
      report_pending();
      finish_run();
    end
    if (edge_count >= watchdog) begin
      fail($sformatf("watchdog after %0d cycles", watchdog));
      report_pending();
      finish_run();
    end
    if (head[0] < 0 && head[1] < 0 && head[2] < 0 && head[3] < 0 && head[CONTROL] < 0 && head[UP] < 0
        && map_valid == 2'b00 && coord_valid == 2'b00 && !chain_in_valid && !reset_driving[UPPER]
        && !reset_driving[LOWER] && !lists_pending()) begin
      if (quiet_since < 0)
        quiet_since = edge_count;
      if (out_fire)
        quiet_since = edge_count;
      if (edge_count >= quiet_since + quiet) begin
        if (collected_count != 0)
          fail($sformatf("%0d words of a list of frame %0d left without a last word", collected_count,
                         collected_frame));
        finish_run();
      end
    end else begin
      quiet_since = -1;
    end
  end

endmodule
