// Map write port: takes map words into a port register and sorts them into the eight banks' write buffers.
// A word that switches to a buffer whose frame is still being gathered waits in the port register with
// map_ready low, until the gather passes that frame's end-of-frame word. The lock record survives a warm reset,
// so frames written before it stay locked. map_ready is a register, so its next value is worked out from the
// next state of the port register, the locks and the buffers.
`default_nettype none

module pkd_map_writer (
    input  wire         clk,
    input  wire         rst_n_core,
    input  wire         port_clear,
    input  wire         cold_reset,
    input  wire         scan_en,

    input  wire         map_valid,
    output logic        map_ready,
    input  wire  [11:0] map_addr,
    input  wire  [31:0] map_data,

    input  wire         coord_valid,
    input  wire         coord_ready,
    input  wire  [1:0]  coord_kind,
    input  wire         coord_buffer,

    input  wire         release_valid,
    input  wire         release_buffer,

    input  wire  [7:0]  write_pop,
    output logic [7:0]  write_pending,
    output logic [7:0]  write_full,
    output logic [7:0]  write_holds0,
    output logic [7:0]  write_holds1,
    output logic [71:0] write_row,
    output logic [255:0] write_data
);

    logic        port_valid;
    logic [11:0] port_addr;
    logic [31:0] port_data;

    logic        last_buffer;
    logic [1:0]  in_use;
    logic [1:0]  eof_pending;

    logic [7:0]  full_next;

    // port word: {buffer, range[5:0], pair[4:0]}
    logic       port_buffer;
    logic [2:0] port_bank;
    logic [8:0] port_row;
    logic       lock_ok;
    logic       room;
    logic       port_move;
    logic       take;

    assign port_buffer = port_addr[11];
    assign port_bank = {port_addr[6:5], port_addr[0]};
    assign port_row = {port_addr[11], port_addr[10:7], port_addr[4:1]};
    assign lock_ok = (port_buffer == last_buffer) | ~in_use[port_buffer];
    assign room = ~write_full[port_bank] | write_pop[port_bank];
    assign port_move = port_valid & lock_ok & room;
    assign take = map_valid & map_ready;

    // port register
    always_ff @(posedge clk or negedge rst_n_core) begin
        if (!rst_n_core) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= take | (port_valid & ~port_move);
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            port_addr <= map_addr;
            port_data <= map_data;
        end
    end

    // buffer locks
    logic [1:0] released;
    logic [1:0] eof_taken;
    logic [1:0] in_use_next;
    logic       last_buffer_next;

    assign released = {release_valid & release_buffer, release_valid & ~release_buffer};
    assign eof_taken = {2{coord_valid & coord_ready & (coord_kind == 2'b01)}} & {coord_buffer, ~coord_buffer};
    assign in_use_next = (in_use & ~released) | ({2{port_move}} & {port_buffer, ~port_buffer});
    assign last_buffer_next = port_move ? port_buffer : last_buffer;

    // The record has no asynchronous reset. A warm reset keeps it, because the buffers may hold frames that are
    // still to be read, and releases only a buffer whose end-of-frame word is in flight and lost with the reset.
    // eof_pending follows those words from the coordinate port to the gather's issue register. port_clear leads
    // the core's reset by one edge, at which the port can still take a word, so that word is released too.
    always_ff @(posedge clk) begin
        if (cold_reset) begin
            last_buffer <= 1'b0;
            in_use <= 2'b00;
            eof_pending <= 2'b00;
        end else if (port_clear) begin
            in_use <= in_use & ~(eof_pending | eof_taken);
            eof_pending <= 2'b00;
        end else begin
            last_buffer <= last_buffer_next;
            in_use <= in_use_next;
            eof_pending <= (eof_pending & ~released) | eof_taken;
        end
    end

    // ready for the next cycle
    // The two cases are worked out apart and picked by take at the end, so the map inputs, which arrive
    // late in the cycle, pass only the bank select and the final mux on their way to map_ready.
    logic incoming_buffer;
    logic incoming_ok;
    logic held_ok;
    logic ready_next;

    assign incoming_buffer = map_addr[11];
    assign incoming_ok = ~full_next[{map_addr[6:5], map_addr[0]}]
                         & ((incoming_buffer == last_buffer_next) | ~in_use_next[incoming_buffer]);
    assign held_ok = ~port_valid | port_move
                     | (~full_next[port_bank] & ((port_buffer == last_buffer_next) | ~in_use_next[port_buffer]));
    assign ready_next = take ? incoming_ok : held_ok;

    // Cleared through D by the synchronized reset and never reset asynchronously,
    // so map_ready changes only on clock edges.
    always_ff @(posedge clk) begin
        map_ready <= ~port_clear & ready_next;
    end

    // bank write buffers
    for (genvar k = 0; k < 8; k++) begin : gen_bank
        logic [1:0] holds;

        pkd_write_buffer u_write_buffer (
            .clk        (clk),
            .rst_n_core (rst_n_core),
            .scan_en    (scan_en),
            .push       (port_move && port_bank == k[2:0]),
            .push_row   (port_row),
            .push_data  (port_data),
            .pop        (write_pop[k]),
            .head_row   (write_row[9*k +: 9]),
            .head_data  (write_data[32*k +: 32]),
            .pending    (write_pending[k]),
            .full       (write_full[k]),
            .full_next  (full_next[k]),
            .holds      (holds)
        );

        assign write_holds0[k] = holds[0];
        assign write_holds1[k] = holds[1];
    end

endmodule

`default_nettype wire
