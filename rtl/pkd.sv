// Bharani-PKD detection peak unit, one copy of the column
`default_nettype none

module pkd #(
    parameter int LIST_DEPTH = 24
) (
    input  wire         clk,
    input  wire         rst_n,

    // map write
    input  wire         map_valid,
    output wire         map_ready,
    input  wire  [11:0] map_addr,
    input  wire  [31:0] map_data,

    // coordinate stream
    input  wire         coord_valid,
    output wire         coord_ready,
    input  wire  [15:0] coord_data,

    // chain in
    input  wire         chain_in_valid,
    output wire         chain_in_ready,
    input  wire         chain_in_last,
    input  wire  [3:0]  chain_in_frame,
    input  wire  [47:0] chain_in_data,

    // chain out
    output wire         chain_out_valid,
    input  wire         chain_out_ready,
    output wire         chain_out_last,
    output wire  [3:0]  chain_out_frame,
    output wire  [47:0] chain_out_data,

    // test
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire  [7:0]  scan_in,
    output wire  [7:0]  scan_out
);

    localparam int QUEUE_DEPTH = 16;

    // The chains are stitched after placement.
    assign scan_out = 8'd0;

    // reset
    wire port_clear;
    wire rst_n_core;
    wire cold_reset;

    pkd_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .port_clear (port_clear),
        .rst_n_core (rst_n_core),
        .cold_reset (cold_reset)
    );

    // map writer
    wire         release_valid;
    wire         release_buffer;
    wire [7:0]   write_pop;
    wire [7:0]   write_pending;
    wire [7:0]   write_full;
    wire [7:0]   write_holds0;
    wire [7:0]   write_holds1;
    wire [71:0]  write_row;
    wire [255:0] write_data;

    pkd_map_writer u_map_writer (
        .clk            (clk),
        .rst_n_core     (rst_n_core),
        .port_clear     (port_clear),
        .cold_reset     (cold_reset),
        .scan_en        (scan_en),
        .map_valid      (map_valid),
        .map_ready      (map_ready),
        .map_addr       (map_addr),
        .map_data       (map_data),
        .coord_valid    (coord_valid),
        .coord_ready    (coord_ready),
        .coord_kind     (coord_data[15:14]),
        .coord_buffer   (coord_data[0]),
        .release_valid  (release_valid),
        .release_buffer (release_buffer),
        .write_pop      (write_pop),
        .write_pending  (write_pending),
        .write_full     (write_full),
        .write_holds0   (write_holds0),
        .write_holds1   (write_holds1),
        .write_row      (write_row),
        .write_data     (write_data)
    );

    // coordinate ingress and configuration
    wire         token_valid;
    wire         token_ready;
    wire         token_eof;
    wire [3:0]   token_frame;
    wire [5:0]   token_range;
    wire [5:0]   token_doppler;
    wire         peak_drop;
    wire         entry_valid;
    wire [3:0]   cfg_tile;
    wire         cfg_head;
    wire [263:0] cfg_range_table;
    wire [263:0] cfg_doppler_table;

    pkd_coord_ingress u_coord_ingress (
        .clk               (clk),
        .rst_n_core        (rst_n_core),
        .port_clear        (port_clear),
        .scan_en           (scan_en),
        .coord_valid       (coord_valid),
        .coord_ready       (coord_ready),
        .coord_data        (coord_data),
        .token_valid       (token_valid),
        .token_ready       (token_ready),
        .token_eof         (token_eof),
        .token_frame       (token_frame),
        .token_range       (token_range),
        .token_doppler     (token_doppler),
        .peak_drop         (peak_drop),
        .entry_valid       (entry_valid),
        .cfg_tile          (cfg_tile),
        .cfg_head          (cfg_head),
        .cfg_range_table   (cfg_range_table),
        .cfg_doppler_table (cfg_doppler_table)
    );

    // gather
    wire         queue_pop;
    wire [7:0]   sram_enable;
    wire [7:0]   sram_read;
    wire [7:0]   sram_write;
    wire [71:0]  sram_address;
    wire [255:0] sram_data;
    wire         issue_valid;
    wire         issue_eof;
    wire [3:0]   issue_frame;
    wire [5:0]   issue_range;
    wire [5:0]   issue_doppler;

    pkd_gather #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_gather (
        .clk            (clk),
        .rst_n_core     (rst_n_core),
        .scan_en        (scan_en),
        .token_valid    (token_valid),
        .token_ready    (token_ready),
        .token_eof      (token_eof),
        .token_frame    (token_frame),
        .token_range    (token_range),
        .token_doppler  (token_doppler),
        .write_pending  (write_pending),
        .write_full     (write_full),
        .write_holds0   (write_holds0),
        .write_holds1   (write_holds1),
        .write_row      (write_row),
        .write_data     (write_data),
        .write_pop      (write_pop),
        .peak_drop      (peak_drop),
        .queue_pop      (queue_pop),
        .sram_enable    (sram_enable),
        .sram_read      (sram_read),
        .sram_write     (sram_write),
        .sram_address   (sram_address),
        .sram_data      (sram_data),
        .issue_valid    (issue_valid),
        .issue_eof      (issue_eof),
        .issue_frame    (issue_frame),
        .issue_range    (issue_range),
        .issue_doppler  (issue_doppler),
        .release_valid  (release_valid),
        .release_buffer (release_buffer)
    );

    // map banks
    wire [255:0] read_data;

    pkd_bank u_bank0 (
        .clk           (clk),
        .rst_n_core    (rst_n_core),
        .scan_en       (scan_en),
        .memory_enable (sram_enable[0]),
        .read_enable   (sram_read[0]),
        .write_enable  (sram_write[0]),
        .address       (sram_address[8:0]),
        .write_data    (sram_data[31:0]),
        .read_data     (read_data[31:0])
    );

    pkd_bank u_bank1 (
        .clk           (clk),
        .rst_n_core    (rst_n_core),
        .scan_en       (scan_en),
        .memory_enable (sram_enable[1]),
        .read_enable   (sram_read[1]),
        .write_enable  (sram_write[1]),
        .address       (sram_address[17:9]),
        .write_data    (sram_data[63:32]),
        .read_data     (read_data[63:32])
    );

    pkd_bank u_bank2 (
        .clk           (clk),
        .rst_n_core    (rst_n_core),
        .scan_en       (scan_en),
        .memory_enable (sram_enable[2]),
        .read_enable   (sram_read[2]),
        .write_enable  (sram_write[2]),
        .address       (sram_address[26:18]),
        .write_data    (sram_data[95:64]),
        .read_data     (read_data[95:64])
    );

    pkd_bank u_bank3 (
        .clk           (clk),
        .rst_n_core    (rst_n_core),
        .scan_en       (scan_en),
        .memory_enable (sram_enable[3]),
        .read_enable   (sram_read[3]),
        .write_enable  (sram_write[3]),
        .address       (sram_address[35:27]),
        .write_data    (sram_data[127:96]),
        .read_data     (read_data[127:96])
    );

    pkd_bank u_bank4 (
        .clk           (clk),
        .rst_n_core    (rst_n_core),
        .scan_en       (scan_en),
        .memory_enable (sram_enable[4]),
        .read_enable   (sram_read[4]),
        .write_enable  (sram_write[4]),
        .address       (sram_address[44:36]),
        .write_data    (sram_data[159:128]),
        .read_data     (read_data[159:128])
    );

    pkd_bank u_bank5 (
        .clk           (clk),
        .rst_n_core    (rst_n_core),
        .scan_en       (scan_en),
        .memory_enable (sram_enable[5]),
        .read_enable   (sram_read[5]),
        .write_enable  (sram_write[5]),
        .address       (sram_address[53:45]),
        .write_data    (sram_data[191:160]),
        .read_data     (read_data[191:160])
    );

    pkd_bank u_bank6 (
        .clk           (clk),
        .rst_n_core    (rst_n_core),
        .scan_en       (scan_en),
        .memory_enable (sram_enable[6]),
        .read_enable   (sram_read[6]),
        .write_enable  (sram_write[6]),
        .address       (sram_address[62:54]),
        .write_data    (sram_data[223:192]),
        .read_data     (read_data[223:192])
    );

    pkd_bank u_bank7 (
        .clk           (clk),
        .rst_n_core    (rst_n_core),
        .scan_en       (scan_en),
        .memory_enable (sram_enable[7]),
        .read_enable   (sram_read[7]),
        .write_enable  (sram_write[7]),
        .address       (sram_address[71:63]),
        .write_data    (sram_data[255:224]),
        .read_data     (read_data[255:224])
    );

    // crossbar
    wire         win_valid;
    wire         win_eof;
    wire [3:0]   win_frame;
    wire [5:0]   win_range;
    wire [5:0]   win_doppler;
    wire [143:0] win_powers;

    pkd_xbar u_xbar (
        .clk           (clk),
        .rst_n_core    (rst_n_core),
        .scan_en       (scan_en),
        .issue_valid   (issue_valid),
        .issue_eof     (issue_eof),
        .issue_frame   (issue_frame),
        .issue_range   (issue_range),
        .issue_doppler (issue_doppler),
        .read_data     (read_data),
        .win_valid     (win_valid),
        .win_eof       (win_eof),
        .win_frame     (win_frame),
        .win_range     (win_range),
        .win_doppler   (win_doppler),
        .win_powers    (win_powers)
    );

    // peak test and interpolation
    wire         peak_valid;
    wire         peak_eof;
    wire [3:0]   peak_frame;
    wire [5:0]   peak_range;
    wire [5:0]   peak_doppler;
    wire [15:0]  peak_power;
    wire [15:0]  range_difference;
    wire         range_positive;
    wire [16:0]  range_curvature;
    wire [15:0]  doppler_difference;
    wire         doppler_positive;
    wire [16:0]  doppler_curvature;
    wire         entry_eof;
    wire [3:0]   entry_frame;
    wire [47:0]  entry_data;

    pkd_peak u_peak (
        .clk                (clk),
        .rst_n_core         (rst_n_core),
        .scan_en            (scan_en),
        .win_valid          (win_valid),
        .win_eof            (win_eof),
        .win_frame          (win_frame),
        .win_range          (win_range),
        .win_doppler        (win_doppler),
        .win_powers         (win_powers),
        .peak_drop          (peak_drop),
        .peak_valid         (peak_valid),
        .peak_eof           (peak_eof),
        .peak_frame         (peak_frame),
        .peak_range         (peak_range),
        .peak_doppler       (peak_doppler),
        .peak_power         (peak_power),
        .range_difference   (range_difference),
        .range_positive     (range_positive),
        .range_curvature    (range_curvature),
        .doppler_difference (doppler_difference),
        .doppler_positive   (doppler_positive),
        .doppler_curvature  (doppler_curvature)
    );

    pkd_interp u_interp (
        .clk                (clk),
        .rst_n_core         (rst_n_core),
        .scan_en            (scan_en),
        .cfg_tile           (cfg_tile),
        .cfg_range_table    (cfg_range_table),
        .cfg_doppler_table  (cfg_doppler_table),
        .peak_valid         (peak_valid),
        .peak_eof           (peak_eof),
        .peak_frame         (peak_frame),
        .peak_range         (peak_range),
        .peak_doppler       (peak_doppler),
        .peak_power         (peak_power),
        .range_difference   (range_difference),
        .range_positive     (range_positive),
        .range_curvature    (range_curvature),
        .doppler_difference (doppler_difference),
        .doppler_positive   (doppler_positive),
        .doppler_curvature  (doppler_curvature),
        .entry_valid        (entry_valid),
        .entry_eof          (entry_eof),
        .entry_frame        (entry_frame),
        .entry_data         (entry_data)
    );
    // chain slices and list
    wire        up_valid;
    wire        up_ready;
    wire        up_last;
    wire [3:0]  up_frame;
    wire [47:0] up_data;
    wire        dn_valid;
    wire        dn_ready;
    wire        dn_last;
    wire [3:0]  dn_frame;
    wire [47:0] dn_data;

    pkd_chain_in u_chain_in (
        .clk            (clk),
        .rst_n_core     (rst_n_core),
        .port_clear     (port_clear),
        .chain_in_valid (chain_in_valid),
        .chain_in_ready (chain_in_ready),
        .chain_in_last  (chain_in_last),
        .chain_in_frame (chain_in_frame),
        .chain_in_data  (chain_in_data),
        .up_valid       (up_valid),
        .up_ready       (up_ready),
        .up_last        (up_last),
        .up_frame       (up_frame),
        .up_data        (up_data)
    );

    pkd_list #(
        .LIST_DEPTH  (LIST_DEPTH),
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_list (
        .clk         (clk),
        .rst_n_core  (rst_n_core),
        .scan_en     (scan_en),
        .cfg_head    (cfg_head),
        .entry_valid (entry_valid),
        .entry_eof   (entry_eof),
        .entry_frame (entry_frame),
        .entry_data  (entry_data),
        .queue_pop   (queue_pop),
        .up_valid    (up_valid),
        .up_ready    (up_ready),
        .up_last     (up_last),
        .up_frame    (up_frame),
        .up_data     (up_data),
        .dn_valid    (dn_valid),
        .dn_ready    (dn_ready),
        .dn_last     (dn_last),
        .dn_frame    (dn_frame),
        .dn_data     (dn_data)
    );

    pkd_chain_out u_chain_out (
        .clk             (clk),
        .rst_n_core      (rst_n_core),
        .port_clear      (port_clear),
        .dn_valid        (dn_valid),
        .dn_ready        (dn_ready),
        .dn_last         (dn_last),
        .dn_frame        (dn_frame),
        .dn_data         (dn_data),
        .chain_out_valid (chain_out_valid),
        .chain_out_ready (chain_out_ready),
        .chain_out_last  (chain_out_last),
        .chain_out_frame (chain_out_frame),
        .chain_out_data  (chain_out_data)
    );

endmodule

`default_nettype wire
