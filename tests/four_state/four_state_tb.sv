// Four-state simulation of pkd: control outputs known from reset on, through a short burst of traffic
`timescale 1ns/1ps

module four_state_tb;

    localparam real PERIOD = 8.333;
    localparam int K = 24;
    localparam int TIMEOUT_CYCLES = 2000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic map_valid = 1'b0;
    logic [11:0] map_addr = '0;
    logic [31:0] map_data = '0;
    logic coord_valid = 1'b0;
    logic [15:0] coord_data = '0;
    logic chain_in_valid = 1'b0;
    logic chain_in_last = 1'b0;
    logic [3:0] chain_in_frame = '0;
    logic [47:0] chain_in_data = '0;
    logic chain_out_ready = 1'b0;
    wire map_ready;
    wire coord_ready;
    wire chain_in_ready;
    wire chain_out_valid;
    wire chain_out_last;
    wire [3:0] chain_out_frame;
    wire [47:0] chain_out_data;
    wire [7:0] scan_out;

    always #(PERIOD / 2) clk = ~clk;

    pkd dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .map_valid       (map_valid),
        .map_ready       (map_ready),
        .map_addr        (map_addr),
        .map_data        (map_data),
        .coord_valid     (coord_valid),
        .coord_ready     (coord_ready),
        .coord_data      (coord_data),
        .chain_in_valid  (chain_in_valid),
        .chain_in_ready  (chain_in_ready),
        .chain_in_last   (chain_in_last),
        .chain_in_frame  (chain_in_frame),
        .chain_in_data   (chain_in_data),
        .chain_out_valid (chain_out_valid),
        .chain_out_ready (chain_out_ready),
        .chain_out_last  (chain_out_last),
        .chain_out_frame (chain_out_frame),
        .chain_out_data  (chain_out_data),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (8'd0),
        .scan_out        (scan_out)
    );

    // control outputs
    // Icarus misreads $isunknown on a concatenation, so the outputs are gathered on a wire and reduced.
    wire [16:0] control = {map_ready, coord_ready, chain_in_ready, chain_out_valid, chain_out_last, chain_out_frame,
                           scan_out};

    // reset edges
    // Edge a is the first at which rst_n is sampled low. The interface clears the handshake outputs at a + 2 and
    // the rest of the block with them, so checking starts right after that edge.
    int low_edges = 0;
    int cycle = 0;
    int edge_a = -1;
    logic armed = 1'b0;
    int unknown_count = 0;
    int data_unknown_count = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        low_edges <= rst_n ? 0 : low_edges + 1;
        if (!rst_n && low_edges == 0 && edge_a < 0)
            edge_a <= cycle;
        if (!rst_n && low_edges == 2 && !armed) begin
            armed <= 1'b1;
            $display("checking from edge a + 2 (%0.3f ns) on", $realtime);
        end
    end

    // Outputs are sampled a quarter period after each edge and again at the falling edge, once they have settled.
    task automatic check_control(input string when, input int ahead);
        if (armed && (^control) === 1'bx) begin
            unknown_count++;
            if (unknown_count <= 10)
                $display({"X at %0.3f ns, %s edge a + %0d: map_ready %b coord_ready %b chain_in_ready %b ",
                          "chain_out_valid %b chain_out_last %b chain_out_frame %b scan_out %b"},
                         $realtime, when, cycle - 1 - edge_a + ahead, map_ready, coord_ready, chain_in_ready,
                         chain_out_valid, chain_out_last, chain_out_frame, scan_out);
        end
    endtask

    always @(posedge clk) begin
        #(PERIOD / 4);
        check_control("after", 0);
    end

    always @(negedge clk)
        check_control("before", 1);

    // drained words
    int words = 0;
    int entries = 0;
    int lists = 0;

    always @(posedge clk) begin
        if (armed && chain_out_valid === 1'b1 && chain_out_ready) begin
            words <= words + 1;
            if ((^chain_out_data) === 1'bx) begin
                data_unknown_count++;
                if (data_unknown_count <= 5)
                    $display("X in chain_out_data at %0t: %h", $time, chain_out_data);
            end else if (chain_out_data != 48'd0) begin
                entries <= entries + 1;
                $display("entry tile %0d range %0d doppler %0d offsets %0d %0d power %h", chain_out_data[47:44],
                         chain_out_data[43:38], chain_out_data[37:32], $signed(chain_out_data[31:24]),
                         $signed(chain_out_data[23:16]), chain_out_data[15:0]);
            end
            if (chain_out_last)
                lists <= lists + 1;
        end
    end

    // map
    function automatic logic [15:0] power(input int range, input int bin);
        case ({range[5:0], bin[5:0]})
            {6'd10, 6'd20}: return 16'h0300;
            {6'd9, 6'd20}: return 16'h0200;
            {6'd11, 6'd20}: return 16'h0280;
            {6'd10, 6'd19}: return 16'h0250;
            {6'd10, 6'd21}: return 16'h0220;
            // two-cell plateau down the range axis: d = +64 reads the table's last point
            {6'd29, 6'd41}: return 16'd100;
            {6'd30, 6'd41}: return 16'd200;
            {6'd31, 6'd41}: return 16'd200;
            {6'd30, 6'd40}: return 16'd150;
            {6'd30, 6'd42}: return 16'd150;
            {6'd50, 6'd0}: return 16'h0500;
            default: return 16'h0040 + 16'((range * 3 + bin * 5) % 16);
        endcase
    endfunction

    task automatic write_word(input int buffer, input int range, input int pair);
        map_valid <= 1'b1;
        map_addr <= {buffer[0], range[5:0], pair[4:0]};
        map_data <= {power(range, 2 * pair + 1), power(range, 2 * pair)};
        do @(posedge clk); while (map_ready !== 1'b1);
        map_valid <= 1'b0;
    endtask

    // the six words around a cell
    task automatic write_neighbourhood(input int buffer, input int range, input int bin);
        int pairs [2];
        pairs[0] = bin / 2;
        pairs[1] = bin[0] ? (bin / 2 + 1) % 32 : (bin / 2 + 31) % 32;
        for (int row = -1; row <= 1; row++)
            for (int index = 0; index < 2; index++)
                write_word(buffer, (range + row + 64) % 64, pairs[index]);
    endtask

    // coordinate stream
    task automatic send_coord(input logic [15:0] word);
        coord_valid <= 1'b1;
        coord_data <= word;
        do @(posedge clk); while (coord_ready !== 1'b1);
        coord_valid <= 1'b0;
    endtask

    task automatic send_cell(input int buffer, input int range, input int bin);
        send_coord({2'b00, 1'b0, buffer[0], range[5:0], bin[5:0]});
    endtask

    task automatic send_eof(input int frame);
        send_coord({2'b01, 10'd0, frame[3:0]});
    endtask

    // a header with the chain-head flag and tile 3, and both tables
    task automatic send_configuration();
        send_coord({2'b10, 7'd0, 1'b1, 1'b0, 1'b1, 4'd3});
        for (int point = 0; point < 33; point++)
            send_coord({2'b11, 6'd0, 8'(4 * point - 64)});
        for (int point = 0; point < 33; point++)
            send_coord({2'b11, 6'd0, 8'(3 * point - 48)});
    endtask

    task automatic send_upstream(input int frame, input int count);
        for (int word = 0; word < count; word++) begin
            chain_in_valid <= 1'b1;
            chain_in_frame <= frame[3:0];
            chain_in_last <= word == count - 1;
            chain_in_data <= {4'd1, 6'd5, 6'(word), 16'd0, 16'h0100 + 16'(word)};
            do @(posedge clk); while (chain_in_ready !== 1'b1);
        end
        chain_in_valid <= 1'b0;
    endtask

    task automatic wait_lists(input int count);
        int waited;
        waited = 0;
        while (lists < count && waited < TIMEOUT_CYCLES) begin
            @(posedge clk);
            waited++;
        end
        if (lists < count) begin
            $display("FOUR_STATE FAIL no list %0d after %0d cycles", count, TIMEOUT_CYCLES);
            $finish;
        end
    endtask

    // downstream ready, low one cycle in four
    always @(posedge clk)
        chain_out_ready <= (cycle % 4) != 3;

    initial begin
        // cold reset from power-up, clock running: eight edges or more clear the buffer lock record
        repeat (10) @(posedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);

        // frame 0 in buffer 0
        write_neighbourhood(0, 10, 20);
        write_neighbourhood(0, 30, 41);
        write_neighbourhood(0, 50, 0);
        write_neighbourhood(0, 20, 30);
        write_neighbourhood(0, 0, 11);
        send_configuration();
        send_upstream(0, 3);
        send_cell(0, 10, 20);
        send_cell(0, 30, 41);
        send_cell(0, 50, 0);
        send_cell(0, 20, 30);
        send_cell(0, 0, 11);
        send_eof(0);
        wait_lists(1);

        // frame 1 in buffer 1, with a reset in the middle of its drain
        write_neighbourhood(1, 10, 20);
        send_cell(1, 10, 20);
        send_eof(1);
        while (words < K + 8)
            @(posedge clk);
        // a warm reset, which keeps the lock record
        rst_n <= 1'b0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);

        // the same frame again after the reset, the map having kept its contents
        send_cell(1, 10, 20);
        send_eof(1);
        wait_lists(2);
        repeat (8) @(posedge clk);

        $display("%0d cycles, %0d words drained, %0d entries, %0d complete lists", cycle, words, entries, lists);
        if (unknown_count == 0 && data_unknown_count == 0 && entries == 5 && lists == 2)
            $display("FOUR_STATE PASS");
        else
            $display("FOUR_STATE FAIL %0d unknown control samples, %0d unknown data words, %0d of 5 entries",
                     unknown_count, data_unknown_count, entries);
        $finish;
    end

    initial begin
        #(PERIOD * 10 * TIMEOUT_CYCLES);
        $display("FOUR_STATE FAIL watchdog at %0t", $time);
        $finish;
    end

endmodule
