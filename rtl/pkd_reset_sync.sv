// Reset synchronizer with scan bypass. A reset that holds rst_n low for eight edges or more is a cold reset (power-up),
// and a shorter one a warm reset (the block alone). Only a cold reset clears the map writer's buffer lock record.
`default_nettype none

module pkd_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire port_clear,
    output wire rst_n_core,
    output wire cold_reset
);

    // The stages have no reset of their own, so reset enters and leaves on clock edges.
    // They power up unknown and settle after three edges with rst_n held.
    logic stage1;
    logic stage2;
    logic stage3;

    always_ff @(posedge clk) begin
        stage1 <= rst_n;
        stage2 <= stage1;
        stage3 <= stage2;
    end

    // scan bypass
    assign port_clear = test_mode ? ~rst_n : ~stage2;
    assign rst_n_core = test_mode ? rst_n : stage3;

    // cold reset detection
    // The stages shift in ones while the reset is on and are cleared outside it, so they need no reset and are
    // known after eight edges in reset from any power-up value.
    logic [7:0] reset_held;

    always_ff @(posedge clk) begin
        reset_held <= port_clear ? {reset_held[6:0], 1'b1} : 8'd0;
    end

    assign cold_reset = &reset_held;

endmodule

`default_nettype wire
