// Enables of each SRAM at every edge of its clock, bound into the kit model

package sram_energy_log;
  int file = 0;

  // One file for all banks, opened by the first probe that samples an edge.
  function automatic int handle();
    string path;
    if (file == 0) begin
      if (!$value$plusargs("sram_edges=%s", path))
        path = "sram_edges.txt";
      file = $fopen(path, "w");
      if (file == 0)
        $fatal(1, "sram_energy: cannot open %s", path);
      $fdisplay(file, "# time_ns edge instance A_MEN A_WEN A_REN");
    end
    return file;
  endfunction
endpackage

module sram_energy_probe (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_WEN,
  input wire A_REN
);
  string name;

  initial name = $sformatf("%m");

  always @(posedge A_CLK)
    $fdisplay(sram_energy_log::handle(), "%0.3f r %s %b %b %b", $realtime, name, A_MEN, A_WEN, A_REN);

  always @(negedge A_CLK)
    $fdisplay(sram_energy_log::handle(), "%0.3f f %s %b %b %b", $realtime, name, A_MEN, A_WEN, A_REN);

  final
    if (sram_energy_log::file != 0)
      $fflush(sram_energy_log::file);
endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_energy_probe sram_energy_probe (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .A_WEN(A_WEN),
  .A_REN(A_REN)
);
