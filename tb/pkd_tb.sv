// Top-level testbench of pkd, driven by the case files in tests/cases
`timescale 1ns/1ps

module pkd_tb;

  localparam int K = 24;
  localparam int MAP = 0;
  localparam int COORD = 1;
  localparam int UP = 2;
  localparam int CONTROL = 3;
  localparam int ERROR_LIMIT = 5;
  localparam int POWER_UP = 4;

  // marks on coordinate words, as model/gen_cases.py writes them
  localparam int IDLE_FIRST = 1;
  localparam int IDLE_LAST = 2;
  localparam int LOADED_FIRST = 3;
  localparam int LOADED_LAST = 4;
  localparam int LATENCY_CELL = 5;
  localparam int BURST_FIRST = 6;
  localparam int BURST_LAST = 7;
  localparam int IDLE_DONE = 8;
  localparam int LOADED_DONE = 9;

  // case file items
  typedef enum logic [2:0] {DATA, WAIT, TAG, RESET, SET} kind_t;

  typedef struct packed {
    kind_t kind;
    int need_map;
    int need_coord;
    int need_up;
    int need_out;
    int need_reset;
    int delay;
    logic [63:0] a;
    logic [63:0] b;
  } item_t;

  // ports
  logic clk = 1'b0;
  // Reset is asserted a few edges after power-up. In a two-state simulation a reset synchronizer that powers up at
  // 0 would otherwise never give its flops an edge, and those on gated clocks would keep their power-up values.
  logic rst_n = 1'b1;
  logic map_valid = 1'b0;
  logic map_ready;
  logic [11:0] map_addr = '0;
  logic [31:0] map_data = '0;
  logic coord_valid = 1'b0;
  logic coord_ready;
  logic [15:0] coord_data = '0;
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
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  pkd dut (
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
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
  int head[4];
  int tail[4];
  int pending_mark[4];
  logic wait_armed[4];
  int wait_release[4];

  logic [3:0] expected_frame[$];
  logic expected_checked[$];
  logic expected_done[$];
  logic [47:0] expected_word[$];
  int expected_fill;

  int edge_count = 0;
  int errors = 0;
  int count[4];
  int out_count = 0;
  int resets_done = 0;

  // parameters from the case file
  int gap[3];
  int stall_out = 0;
  int map_interval = 1;
  int watchdog = 200000;
  int quiet = 200;
  int seed = 1;
  int initial_reset = 8;
  int need_figures = 0;

  // reset tracking, edges numbered from the first rising edge
  logic reset_driving = 1'b1;
  int reset_release_at = 0;
  int low_edge = 0;
  int high_edge = -100;
  logic reset_seen = 1'b0;
  logic previous_rst = 1'b1;
  logic streams_open = 1'b0;
  logic outputs_known = 1'b0;
  int reset_lead = 3;
  int reset_lag = 2;

  // chain-out consumer
  logic [47:0] collected[K];
  int collected_count = 0;
  logic [3:0] collected_frame = '0;
  logic out_hold = 1'b0;
  logic [52:0] out_held_word = '0;
  int lists_checked = 0;
  int lists_optional = 0;

  // figures
  int mark_edge[16];
  int mark_count[16];
  logic mark_seen[16];
  int latency_cell_edge = -1;
  logic latency_wait = 1'b0;
  logic previous_out_valid = 1'b0;
  int map_last_edge = -100;
  int quiet_since = -1;

  // map port, followed from the ports
  localparam int FREE = 0;
  localparam int USED = 1;
  localparam int UNSURE = 2;
  localparam int WRITE_BUFFER_DEPTH = 4;

  typedef struct {
    logic eof;
    logic [3:0] frame;
    logic [7:0] banks;
    int taken;
    logic exact;
  } token_t;

  token_t tokens[$];
  int tokens_issued = 0;
  int reads_possible[8];
  int write_bound[8];
  logic port_held = 1'b0;
  logic port_unsure = 1'b0;
  logic [11:0] port_addr = '0;
  logic first_word = 1'b1;
  logic last_buffer = 1'b0;
  int buffer_use[2];
  int buffer_moved[2];
  int exact_taken[2];
  logic [3:0] exact_frame[2];
  int ready_judged = 0;
  int ready_open = 0;
  int releases_exact = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL: %s: edge %0d: %s", test_name, edge_count, text);
  endfunction

  // case file
  //   P name value         setting before the first edge (S: in turn, on the control stream)
  //   M addr data          map word             C word             coordinate word
  //   U frame last data    upstream list word   R cycles           block reset (control stream)
  //   W stream map coord up out resets delay    hold a stream until the transfer counts reach these
  //   T stream mark        mark the stream's next word for a figure
  //   E frame checked      an expected list, followed by K lines X data
  // Streams are 0 map, 1 coordinate, 2 upstream and 3 control. Numbers in M, C, U, E and X are hex.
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
      "gap_map": gap[MAP] = value;
      "gap_coord": gap[COORD] = value;
      "gap_up": gap[UP] = value;
      "stall_out": stall_out = value;
      "map_interval": map_interval = value;
      "watchdog": watchdog = value;
      "quiet": quiet = value;
      "initial_reset": initial_reset = value;
      "figures": need_figures = value;
      "test_mode": test_mode <= value != 0;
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
    int value;
    int need[7];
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
      case (line.getc(0))
        "M": begin
          wanted = 2;
          fields = $sscanf(rest, "%h %h", a, b);
          item.kind = DATA;
          item.a = a;
          item.b = b;
          stream = MAP;
        end
        "C": begin
          wanted = 1;
          fields = $sscanf(rest, "%h", a);
          item.kind = DATA;
          item.a = a;
          stream = COORD;
        end
        "U": begin
          wanted = 3;
          fields = $sscanf(rest, "%h %h %h", a, b, c);
          item.kind = DATA;
          item.a = {3'b000, a[59:0], b[0]};
          item.b = c;
          stream = UP;
        end
        "W": begin
          wanted = 7;
          fields = $sscanf(rest, "%d %d %d %d %d %d %d", need[0], need[1], need[2], need[3], need[4], need[5],
                           need[6]);
          stream = need[0];
          item.kind = WAIT;
          item.need_map = need[1];
          item.need_coord = need[2];
          item.need_up = need[3];
          item.need_out = need[4];
          item.need_reset = need[5];
          item.delay = need[6];
        end
        "T": begin
          wanted = 2;
          fields = $sscanf(rest, "%d %d", stream, value);
          item.kind = TAG;
          item.a = 64'(value);
        end
        "R": begin
          wanted = 1;
          fields = $sscanf(rest, "%d", value);
          item.kind = RESET;
          item.a = 64'(value);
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
          wanted = 2;
          fields = $sscanf(rest, "%h %d", a, value);
          if (expected_fill != 0)
            fail($sformatf("%s line %0d: expected list cut short", path, line_number));
          expected_frame.push_back(a[3:0]);
          expected_checked.push_back(value != 0);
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

      if (fields != wanted || stream < 0 || stream > CONTROL) begin
        fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, line));
        break;
      end

      // Settings marked P apply before the first edge, S in turn with the control stream.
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
    return count[MAP] >= item.need_map && count[COORD] >= item.need_coord && count[UP] >= item.need_up
        && out_count >= item.need_out && resets_done >= item.need_reset;
  endfunction

  function automatic void start_reset(int cycles);
    reset_driving = 1'b1;
    reset_release_at = edge_count + cycles;
  endfunction

  // Walks a stream past its waits, tags and settings. Returns 1 when the head is a data item that may be offered.
  function automatic logic advance(int stream);
    item_t item;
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
        TAG: pending_mark[stream] = int'(item.a);
        SET: set_parameter(set_names[item.b], int'(item.a));
        RESET: begin
          if (reset_driving || edge_count < high_edge + reset_lag + 1)
            return 1'b0;
          start_reset(int'(item.a));
          $display("edge %0d: block reset for %0d cycles", edge_count, item.a);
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

  // marks on coordinate words
  function automatic void record_mark(int stream);
    int mark = pending_mark[stream];
    if (mark == 0)
      return;
    pending_mark[stream] = 0;
    mark_edge[mark] = edge_count;
    mark_count[mark] = count[stream];
    mark_seen[mark] = 1'b1;
    if (mark == LATENCY_CELL) begin
      latency_cell_edge = edge_count;
      latency_wait = 1'b1;
    end
  endfunction

  function automatic real rate(int first, int last);
    return real'(mark_count[last] - mark_count[first] + 1) / real'(mark_edge[last] - mark_edge[first] + 1);
  endfunction

  function automatic void measure_burst(int first, int last, real bound);
    real value;
    if (!mark_seen[first] || !mark_seen[last])
      return;
    value = rate(first, last);
    $display("burst_cells_per_cycle %0.3f over %0d cells (bound %0.1f)", value,
             mark_count[last] - mark_count[first] + 1, bound);
    if (value < bound)
      fail($sformatf("burst of %0d cells ran at %0.3f cells per cycle, below %0.1f",
                     mark_count[last] - mark_count[first] + 1, value, bound));
    mark_seen[first] = 1'b0;
    mark_seen[last] = 1'b0;
  endfunction

  // expected lists
  function automatic void take_list(logic [3:0] frame);
    int found = -1;
    for (int e = 0; e < expected_frame.size(); e++) begin
      if (!expected_done[e] && expected_frame[e] == frame) begin
        found = e;
        break;
      end
    end

    if (found < 0) begin
      fail($sformatf("list of frame %0d was not expected", frame));
      for (int i = 0; i < K; i++)
        $display("  word %0d: %012h", i, collected[i]);
      return;
    end

    // Older optional lists before this one were lost to a reset.
    for (int e = 0; e < found; e++)
      if (!expected_checked[e])
        expected_done[e] = 1'b1;
    expected_done[found] = 1'b1;

    if (!expected_checked[found]) begin
      lists_optional++;
      $display("edge %0d: list of frame %0d taken, not checked (lost to a reset)", edge_count, frame);
      return;
    end

    for (int i = 0; i < K; i++) begin
      if (collected[i] !== expected_word[found * K + i]) begin
        fail($sformatf("list of frame %0d word %0d is %012h, expected %012h", frame, i, collected[i],
                       expected_word[found * K + i]));
        for (int j = 0; j < K; j++)
          $display("  word %2d: %012h  expected %012h%s", j, collected[j], expected_word[found * K + j],
                   collected[j] === expected_word[found * K + j] ? "" : "  <<");
        return;
      end
    end
    lists_checked++;
    $display("edge %0d: list of frame %0d matches", edge_count, frame);
  endfunction

  function automatic logic lists_pending();
    for (int e = 0; e < expected_frame.size(); e++)
      if (expected_checked[e] && !expected_done[e])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void report_pending();
    for (int s = 0; s < 4; s++)
      if (head[s] >= 0)
        $display("  stream %0d stopped at item %0d (kind %s), counts map %0d coord %0d up %0d out %0d",
                 s, head[s], items[head[s]].kind.name(), count[MAP], count[COORD], count[UP], out_count);
    for (int e = 0; e < expected_frame.size(); e++)
      if (expected_checked[e] && !expected_done[e])
        $display("  list %0d of frame %0d never arrived", e, expected_frame[e]);
    if (collected_count != 0)
      $display("  %0d words of a list of frame %0d held", collected_count, collected_frame);
  endfunction

  function automatic logic in_reset_window(int at);
    if (!reset_seen)
      return 1'b0;
    if (high_edge > low_edge)
      return at >= low_edge + reset_lead && at <= high_edge + reset_lag;
    return at >= low_edge + reset_lead;
  endfunction

  // map_ready rule
  //
  // The port register, the buffer locks and a bound on each write buffer's fill are followed from the ports. Two
  // events are hidden: when the gather issues an end-of-frame word, and which banks it reads. A cycle whose
  // map_ready hangs on them is left open. A cell or end of frame stays in tokens until its list is seen draining,
  // which shows that it has left the result queue. An end of frame taken while tokens is empty goes straight
  // through, so the lock it clears is judged at an exact edge.
  function automatic void map_port_clear();
    tokens.delete();
    tokens_issued = 0;
    for (int k = 0; k < 8; k++) begin
      reads_possible[k] = 0;
      write_bound[k] = 0;
    end
    port_held = 1'b0;
    port_unsure = 1'b0;
    first_word = 1'b1;
    last_buffer = 1'b0;
    for (int b = 0; b < 2; b++) begin
      buffer_use[b] = FREE;
      buffer_moved[b] = -100;
      exact_taken[b] = -1;
    end
  endfunction

  function automatic logic [7:0] banks_read(logic [5:0] range_bin);
    logic [1:0] skipped = range_bin[1:0] + 2'd2;
    logic [7:0] banks = 8'hFF;
    banks[{skipped, 1'b0}] = 1'b0;
    banks[{skipped, 1'b1}] = 1'b0;
    return banks;
  endfunction

  // Tokens up to index last have issued. An end of frame among them released its buffer at an edge that is not
  // known, so a buffer written since it could have been released is left unsure.
  function automatic void tokens_issue(int last);
    for (int i = tokens_issued; i <= last; i++) begin
      if (tokens[i].eof) begin
        if (buffer_use[tokens[i].frame[0]] != FREE)
          buffer_use[tokens[i].frame[0]] = buffer_moved[tokens[i].frame[0]] >= tokens[i].taken + 3 ? UNSURE : FREE;
      end else begin
        for (int k = 0; k < 8; k++)
          if (tokens[i].banks[k])
            reads_possible[k]--;
      end
    end
    if (last >= tokens_issued)
      tokens_issued = last + 1;
  endfunction

  // A list that drains has taken its end of frame from the result queue, and every token before it.
  function automatic void tokens_return(logic [3:0] frame);
    int last = -1;
    for (int i = 0; i < tokens.size(); i++) begin
      if (tokens[i].eof && tokens[i].frame == frame) begin
        last = i;
        break;
      end
    end
    if (last < 0)
      return;
    tokens_issue(last);
    for (int i = 0; i <= last; i++)
      void'(tokens.pop_front());
    tokens_issued -= last + 1;
  endfunction

  // the oldest end of frame of the buffer that may have released it by this edge
  function automatic int release_candidate(logic buffer, int at);
    for (int i = tokens_issued; i < tokens.size(); i++)
      if (tokens[i].eof && tokens[i].frame[0] == buffer)
        return tokens[i].taken + 4 <= at ? i : -1;
    return -1;
  endfunction

  // 0 free, 1 locked, UNSURE
  function automatic int port_lock(int at);
    logic buffer = port_addr[11];
    if (first_word || buffer == last_buffer || buffer_use[buffer] == FREE)
      return 0;
    if (buffer_use[buffer] == UNSURE || release_candidate(buffer, at) >= 0)
      return UNSURE;
    return 1;
  endfunction

  function automatic string lock_text(logic buffer);
    for (int i = tokens_issued; i < tokens.size(); i++)
      if (tokens[i].eof && tokens[i].frame[0] == buffer)
        return $sformatf("its end of frame %0d was taken at edge %0d, so the lock clears at edge %0d at the earliest",
                         tokens[i].frame, tokens[i].taken, tokens[i].taken + 4);
    return "no end of frame of that buffer has been taken";
  endfunction

  function automatic string unlock_text(logic buffer);
    if (first_word)
      return "it is the first word since reset";
    if (buffer == last_buffer)
      return "the word before it went to the same buffer";
    if (exact_taken[buffer] >= 0)
      return $sformatf("end of frame %0d, taken at edge %0d with the block empty, cleared the lock at edge %0d",
                       exact_frame[buffer], exact_taken[buffer], exact_taken[buffer] + 3);
    return "the buffer is not in use";
  endfunction

  function automatic void check_map_ready(logic map_fire, logic coord_fire);
    int bank;
    int lock = 0;
    int expected;
    logic full = 1'b0;
    logic moved;
    logic maybe;
    string reason = "";

    if (!outputs_known || in_reset_window(edge_count)) begin
      map_port_clear();
      return;
    end

    // A word that may have moved in the last cycle is still there if map_ready is low.
    if (port_held && port_unsure && !map_ready)
      port_unsure = 1'b0;

    // expected value
    bank = {port_addr[6:5], port_addr[0]};
    if (!port_held) begin
      expected = 1;
      reason = "the port register is empty";
    end else if (port_unsure) begin
      expected = UNSURE;
    end else begin
      lock = port_lock(edge_count);
      full = write_bound[bank] >= WRITE_BUFFER_DEPTH;
      if (lock == 1) begin
        expected = 0;
        reason = $sformatf("word %03h waits for the lock of buffer %0d, and %s", port_addr, port_addr[11],
                           lock_text(port_addr[11]));
      end else if (lock == 0 && !full) begin
        expected = 1;
        reason = $sformatf("word %03h for buffer %0d is not locked (%s), and bank %0d's write buffer holds %s",
                           port_addr, port_addr[11], unlock_text(port_addr[11]), bank,
                           $sformatf("at most %0d words", write_bound[bank]));
      end else begin
        expected = UNSURE;
      end
    end

    if (expected == UNSURE) begin
      ready_open++;
    end else begin
      ready_judged++;
      if (map_ready != expected[0])
        fail($sformatf("map_ready is %b, expected %0d: %s", map_ready, expected, reason));
    end

    // releases seen at this edge
    if (port_held && map_ready && (port_unsure || lock == UNSURE)) begin
      int last = release_candidate(port_addr[11], edge_count);
      if (last >= 0)
        tokens_issue(last);
      buffer_use[port_addr[11]] = FREE;
    end
    if (port_held && !map_ready && lock == UNSURE && !full && buffer_use[port_addr[11]] == UNSURE)
      buffer_use[port_addr[11]] = USED;
    if (chain_out_valid)
      tokens_return(chain_out_frame);
    if (tokens.size() > tokens_issued && tokens[tokens_issued].exact
        && edge_count == tokens[tokens_issued].taken + 3) begin
      logic buffer = tokens[tokens_issued].frame[0];
      exact_taken[buffer] = tokens[tokens_issued].taken;
      exact_frame[buffer] = tokens[tokens_issued].frame;
      tokens_issue(tokens_issued);
      buffer_use[buffer] = FREE;
      releases_exact++;
    end

    // write buffers: a bank that no waiting cell reads writes a word
    moved = port_held && (map_ready || lock == 0);
    maybe = port_held && !moved && lock == UNSURE && full;
    for (int k = 0; k < 8; k++)
      if (reads_possible[k] == 0 && write_bound[k] > 0)
        write_bound[k]--;
    if ((moved || maybe) && write_bound[bank] < WRITE_BUFFER_DEPTH)
      write_bound[bank]++;

    // port register
    if (moved) begin
      buffer_use[port_addr[11]] = USED;
      exact_taken[port_addr[11]] = -1;
      buffer_moved[port_addr[11]] = edge_count;
      last_buffer = port_addr[11];
      first_word = 1'b0;
      port_held = 1'b0;
      port_unsure = 1'b0;
    end else if (maybe) begin
      buffer_moved[port_addr[11]] = edge_count;
      port_unsure = 1'b1;
    end
    if (map_fire) begin
      port_held = 1'b1;
      port_unsure = 1'b0;
      port_addr = map_addr;
    end

    // cells and ends of frame
    if (coord_fire && !coord_data[15]) begin
      token_t token;
      token.eof = coord_data[14];
      token.frame = coord_data[3:0];
      token.banks = coord_data[14] ? 8'h00 : banks_read(coord_data[11:6]);
      token.taken = edge_count;
      token.exact = coord_data[14] && tokens.size() == 0;
      for (int k = 0; k < 8; k++)
        if (token.banks[k])
          reads_possible[k]++;
      tokens.push_back(token);
    end
  endfunction

  // the end of a run
  task automatic finish_run();
    if (need_figures != 0) begin
      if (!mark_seen[IDLE_DONE] || !mark_seen[LOADED_DONE] || latency_cell_edge < 0 || latency_wait)
        fail("the workload figures were not all measured");
    end
    $display("lists checked %0d, not checked %0d, cycles %0d", lists_checked, lists_optional, edge_count);
    $display("map_ready judged at %0d edges, left open at %0d, %0d lock releases at a known edge", ready_judged,
             ready_open, releases_exact);
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s: %0d errors", test_name, errors);
    $finish;
  endtask

  initial begin
    string path;
    for (int s = 0; s < 4; s++) begin
      head[s] = -1;
      tail[s] = -1;
      pending_mark[s] = 0;
      wait_armed[s] = 1'b0;
      count[s] = 0;
    end
    for (int s = 0; s < 3; s++)
      gap[s] = 0;
    for (int m = 0; m < 16; m++)
      mark_seen[m] = 1'b0;
    expected_fill = 0;
    map_port_clear();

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
    reset_release_at = POWER_UP + initial_reset;
  end

  // The bench samples every port at the rising edge and drives its own inputs with nonblocking assignments, so
  // the block and the bench see the same values at each edge.
  always @(posedge clk) begin
    logic map_fire;
    logic coord_fire;
    logic up_fire;
    logic out_fire;
    logic [52:0] out_word;
    logic offer;

    edge_count++;
    map_fire = map_valid && map_ready;
    coord_fire = coord_valid && coord_ready;
    up_fire = chain_in_valid && chain_in_ready;
    out_fire = chain_out_valid && chain_out_ready;
    out_word = {chain_out_last, chain_out_frame, chain_out_data};

    // reset at the ports
    // With test_mode high the reset bypasses the synchronizer and acts from the edge that samples it.
    if (!rst_n && (previous_rst || !reset_seen)) begin
      low_edge = edge_count;
      reset_seen = 1'b1;
      reset_lead = test_mode ? 1 : 3;
      reset_lag = test_mode ? 0 : 2;
      if (test_mode)
        $display("edge %0d: reset with test_mode high", edge_count);
    end
    if (rst_n && !previous_rst)
      high_edge = edge_count;
    previous_rst = rst_n;

    // The outputs hold their power-up values until the first reset reaches them, so nothing is judged before.
    if (in_reset_window(edge_count))
      outputs_known = 1'b1;
    if (!outputs_known)
      out_fire = 1'b0;

    if (in_reset_window(edge_count)) begin
      if (map_ready || coord_ready || chain_in_ready || chain_out_valid)
        fail($sformatf("in reset (low at edge %0d): map_ready %b coord_ready %b chain_in_ready %b chain_out_valid %b",
                       low_edge, map_ready, coord_ready, chain_in_ready, chain_out_valid));
      if (edge_count == low_edge + reset_lead && collected_count != 0) begin
        $display("edge %0d: drain of frame %0d cut by the reset after %0d words", edge_count, collected_frame,
                 collected_count);
        collected_count = 0;
      end
      map_fire = 1'b0;
      coord_fire = 1'b0;
      up_fire = 1'b0;
      out_fire = 1'b0;
    end
    if (reset_seen && high_edge > low_edge && edge_count == high_edge + reset_lag + 1) begin
      if (!map_ready || !coord_ready || !chain_in_ready)
        fail($sformatf("first edge after reset (high at edge %0d): map_ready %b coord_ready %b chain_in_ready %b",
                       high_edge, map_ready, coord_ready, chain_in_ready));
      if (map_valid || coord_valid || chain_in_valid)
        $display("edge %0d: first edge after reset, taken: map %b coord %b chain_in %b", edge_count, map_fire,
                 coord_fire, up_fire);
    end
    if (reset_seen && high_edge > low_edge && edge_count == high_edge + reset_lag) begin
      if (streams_open)
        resets_done++;
      streams_open = 1'b1;
    end

    check_map_ready(map_fire, coord_fire);

    // chain-out handshake: a word offered and not taken stays, unless the block is reset
    if (out_hold && !in_reset_window(edge_count)) begin
      if (!chain_out_valid)
        fail("chain_out_valid withdrawn before the word was taken");
      else if (out_word !== out_held_word)
        fail($sformatf("chain-out word changed from %h to %h while waiting", out_held_word, out_word));
    end
    out_hold = outputs_known && chain_out_valid && !chain_out_ready && !in_reset_window(edge_count);
    out_held_word = out_word;

    // latency figure
    if (latency_wait && outputs_known && chain_out_valid && !previous_out_valid) begin
      latency_wait = 1'b0;
      $display("FIGURE latency_cycles %0d", edge_count - 1 - latency_cell_edge - 2);
      if (edge_count - 1 - latency_cell_edge - 2 > 18)
        fail($sformatf("latency %0d cycles is above 18", edge_count - 1 - latency_cell_edge - 2));
    end
    previous_out_valid = chain_out_valid;

    // transfers
    if (map_fire) begin
      count[MAP]++;
      map_last_edge = edge_count;
      record_mark(MAP);
      pop(MAP);
    end
    if (coord_fire) begin
      count[COORD]++;
      record_mark(COORD);
      pop(COORD);
    end
    if (up_fire) begin
      count[UP]++;
      record_mark(UP);
      pop(UP);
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

    // figures
    if (mark_seen[IDLE_FIRST] && mark_seen[IDLE_LAST] && !mark_seen[IDLE_DONE]) begin
      $display("FIGURE idle_cells_per_cycle %0.3f", rate(IDLE_FIRST, IDLE_LAST));
      if (rate(IDLE_FIRST, IDLE_LAST) < 1.0)
        fail($sformatf("idle rate %0.3f is below 1.0", rate(IDLE_FIRST, IDLE_LAST)));
      mark_seen[IDLE_DONE] = 1'b1;
    end
    if (mark_seen[LOADED_FIRST] && mark_seen[LOADED_LAST] && !mark_seen[LOADED_DONE]) begin
      $display("FIGURE loaded_cells_per_cycle %0.3f", rate(LOADED_FIRST, LOADED_LAST));
      if (rate(LOADED_FIRST, LOADED_LAST) < 0.5)
        fail($sformatf("loaded rate %0.3f is below 0.5", rate(LOADED_FIRST, LOADED_LAST)));
      mark_seen[LOADED_DONE] = 1'b1;
    end
    measure_burst(BURST_FIRST, BURST_LAST, 1.0);

    // block reset from the control stream
    void'(advance(CONTROL));
    if (reset_driving && edge_count >= reset_release_at) begin
      reset_driving = 1'b0;
      rst_n <= 1'b1;
    end else if (reset_driving && edge_count >= POWER_UP) begin
      rst_n <= 1'b0;
    end

    // neighbours

    offer = streams_open && advance(MAP) && edge_count + 1 - map_last_edge >= map_interval;
    if (map_valid && !map_fire) begin
      map_valid <= 1'b1;
    end else if (offer && ($urandom % 100) >= gap[MAP]) begin
      map_valid <= 1'b1;
      map_addr <= items[head[MAP]].a[11:0];
      map_data <= items[head[MAP]].b[31:0];
    end else begin
      map_valid <= 1'b0;
      map_addr <= 12'($urandom);
      map_data <= $urandom;
    end

    offer = streams_open && advance(COORD);
    if (coord_valid && !coord_fire) begin
      coord_valid <= 1'b1;
    end else if (offer && ($urandom % 100) >= gap[COORD]) begin
      coord_valid <= 1'b1;
      coord_data <= items[head[COORD]].a[15:0];
    end else begin
      coord_valid <= 1'b0;
      coord_data <= 16'($urandom);
    end

    offer = streams_open && advance(UP);
    if (chain_in_valid && !up_fire) begin
      chain_in_valid <= 1'b1;
    end else if (offer && ($urandom % 100) >= gap[UP]) begin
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
    if (head[MAP] < 0 && head[COORD] < 0 && head[UP] < 0 && head[CONTROL] < 0 && !map_valid && !coord_valid
        && !chain_in_valid && !reset_driving && !lists_pending()) begin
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
