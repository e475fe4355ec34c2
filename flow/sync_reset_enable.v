// Turns an enabled flop with synchronous reset into a plain enabled flop, so
// that clockgate can gate it. The reset also opens the enable, because in
// $_SDFFE_ cells the reset wins over a low enable.
(* techmap_celltype = "$_SDFFE_PP0P_ $_SDFFE_PP1P_ $_SDFFE_PN0P_ $_SDFFE_PN1P_ $_SDFFE_PP0N_ $_SDFFE_PP1N_ $_SDFFE_PN0N_ $_SDFFE_PN1N_ $_SDFFCE_PP0P_ $_SDFFCE_PP1P_ $_SDFFCE_PN0P_ $_SDFFCE_PN1P_ $_SDFFCE_PP0N_ $_SDFFCE_PP1N_ $_SDFFCE_PN0N_ $_SDFFCE_PN1N_" *)
module sync_reset_enable (input C, input D, input R, input E, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";

  localparam RESET_HIGH = _TECHMAP_CELLTYPE_[31:24] == "P";
  localparam RESET_VALUE = _TECHMAP_CELLTYPE_[23:16] == "1";
  localparam ENABLE_HIGH = _TECHMAP_CELLTYPE_[15:8] == "P";
  localparam RESET_OVER_ENABLE = _TECHMAP_CELLTYPE_[63:56] != "C";

  wire reset = RESET_HIGH ? R : ~R;
  wire enable = ENABLE_HIGH ? E : ~E;

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C(C),
    .D(reset ? RESET_VALUE : D),
    .E(RESET_OVER_ENABLE ? (enable | reset) : enable),
    .Q(Q)
  );
endmodule
