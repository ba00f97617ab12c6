// ============================================================================
// macro_access.sv : SRAM macro accesses and line edges to a file
// ============================================================================

`timescale 1ns / 1ps

// Every bound instance writes to one file, opened by whichever asks first
package macro_access_pkg;

  int    handle = 0;
  string file_name = "macro_access_events.txt";

  // Hierarchical name of the instance that a bound module sits in
  function automatic string parent(string path);
    for (int i = path.len() - 1; i >= 0; i--)
      if (path[i] == ".") return path.substr(0, i - 1);
    return path;
  endfunction

  function automatic int file();
    if (handle == 0) begin
      void'($value$plusargs("macro_access=%s", file_name));
      handle = $fopen(file_name, "w");
      if (handle == 0) $fatal(1, "macro_access: cannot write %s", file_name);
    end
    return handle;
  endfunction

endpackage

// One macro: each rising clock edge with an enable high, named by the pin
// states that the Liberty's access conditions test. The pins are read before
// the edge's register updates, as the macro model reads them.
module macro_access #(
  parameter string CELL = ""
) (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_WEN,
  input wire A_REN,
  input wire A_BIST_CLK,
  input wire A_BIST_MEN,
  input wire A_BIST_WEN,
  input wire A_BIST_REN
);

  string instance_path;

  function automatic string kind_of(bit men, bit wen, bit ren);
    case ({men, wen, ren})
      3'b101:  return "read";
      3'b110:  return "write";
      3'b111:  return "write_read";
      3'b100:  return "enable";
      3'b010:  return "off_write";
      3'b001:  return "off_read";
      3'b011:  return "off_write_read";
      default: return "";
    endcase
  endfunction

  initial begin
    instance_path = macro_access_pkg::parent($sformatf("%m"));
    $fwrite(macro_access_pkg::file(), "%0.3f %s cell=%s\n", $realtime, instance_path, CELL);
  end

  always @(posedge A_CLK) begin
    string kind;
    kind = kind_of(A_MEN, A_WEN, A_REN);
    if (kind != "") $fwrite(macro_access_pkg::file(), "%0.3f %s %s\n", $realtime, instance_path, kind);
  end

  always @(posedge A_BIST_CLK) begin
    string kind;
    kind = kind_of(A_BIST_MEN, A_BIST_WEN, A_BIST_REN);
    if (kind != "") $fwrite(macro_access_pkg::file(), "%0.3f %s bist_%s\n", $realtime, instance_path, kind);
  end

endmodule

// Chip top: sensor and serializer line and frame edges, and the end of the run
module macro_access_edges (
  input wire sen_lv,
  input wire sen_fv,
  input wire ser_lv,
  input wire ser_fv
);

  string top_path;

  initial top_path = macro_access_pkg::parent($sformatf("%m"));

  task automatic record(string kind);
    $fwrite(macro_access_pkg::file(), "%0.3f %s %s\n", $realtime, top_path, kind);
  endtask

  always @(posedge sen_lv) record("sen_lv_rise");
  always @(negedge sen_lv) record("sen_lv_fall");
  always @(posedge sen_fv) record("sen_fv_rise");
  always @(negedge sen_fv) record("sen_fv_fall");
  always @(posedge ser_lv) record("ser_lv_rise");
  always @(negedge ser_lv) record("ser_lv_fall");
  always @(posedge ser_fv) record("ser_fv_rise");
  always @(negedge ser_fv) record("ser_fv_fall");

  final begin
    record("end");
    $fclose(macro_access_pkg::file());
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_access #(
  .CELL ("RM_IHPSG13_1P_512x64_c2_bm_bist")
) u_macro_access (
  .A_CLK      (A_CLK),
  .A_MEN      (A_MEN),
  .A_WEN      (A_WEN),
  .A_REN      (A_REN),
  .A_BIST_CLK (A_BIST_CLK),
  .A_BIST_MEN (A_BIST_MEN),
  .A_BIST_WEN (A_BIST_WEN),
  .A_BIST_REN (A_BIST_REN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist macro_access #(
  .CELL ("RM_IHPSG13_1P_256x32_c2_bm_bist")
) u_macro_access (
  .A_CLK      (A_CLK),
  .A_MEN      (A_MEN),
  .A_WEN      (A_WEN),
  .A_REN      (A_REN),
  .A_BIST_CLK (A_BIST_CLK),
  .A_BIST_MEN (A_BIST_MEN),
  .A_BIST_WEN (A_BIST_WEN),
  .A_BIST_REN (A_BIST_REN)
);

bind ribwort_rmsc macro_access_edges u_macro_access_edges (
  .sen_lv (sen_lv),
  .sen_fv (sen_fv),
  .ser_lv (ser_lv),
  .ser_fv (ser_fv)
);
