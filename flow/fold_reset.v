// Techmap that folds a synchronous reset into the flop's enable, so that
// clockgate sees the reset as part of the enable. Used by synth.tcl.

(* techmap_celltype = "$_SDFFE_PP0P_ $_SDFFE_PP0N_ $_SDFFE_PP1P_ $_SDFFE_PP1N_ $_SDFFE_PN0P_ $_SDFFE_PN0N_ $_SDFFE_PN1P_ $_SDFFE_PN1N_ $_SDFFE_NP0P_ $_SDFFE_NP0N_ $_SDFFE_NP1P_ $_SDFFE_NP1N_ $_SDFFE_NN0P_ $_SDFFE_NN0N_ $_SDFFE_NN1P_ $_SDFFE_NN1N_" *)
module fold_reset_over_enable (C, R, E, D, Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  input C, R, E, D;
  output Q;

  localparam CLOCK_RISING = _TECHMAP_CELLTYPE_[39:32] == "P";
  localparam RESET_HIGH = _TECHMAP_CELLTYPE_[31:24] == "P";
  localparam RESET_VALUE = _TECHMAP_CELLTYPE_[23:16] == "1";
  localparam ENABLE_HIGH = _TECHMAP_CELLTYPE_[15:8] == "P";

  wire reset = RESET_HIGH ? R : ~R;
  wire enable = ENABLE_HIGH ? E : ~E;
  wire next = reset ? RESET_VALUE : D;

  // The reset wins over the enable, so it joins the enable.
  generate
    if (CLOCK_RISING)
      \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .E(enable | reset), .D(next), .Q(Q));
    else
      \$_DFFE_NP_ _TECHMAP_REPLACE_ (.C(C), .E(enable | reset), .D(next), .Q(Q));
  endgenerate
endmodule

(* techmap_celltype = "$_SDFFCE_PP0P_ $_SDFFCE_PP0N_ $_SDFFCE_PP1P_ $_SDFFCE_PP1N_ $_SDFFCE_PN0P_ $_SDFFCE_PN0N_ $_SDFFCE_PN1P_ $_SDFFCE_PN1N_ $_SDFFCE_NP0P_ $_SDFFCE_NP0N_ $_SDFFCE_NP1P_ $_SDFFCE_NP1N_ $_SDFFCE_NN0P_ $_SDFFCE_NN0N_ $_SDFFCE_NN1P_ $_SDFFCE_NN1N_" *)
module fold_enable_over_reset (C, R, E, D, Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  input C, R, E, D;
  output Q;

  localparam CLOCK_RISING = _TECHMAP_CELLTYPE_[39:32] == "P";
  localparam RESET_HIGH = _TECHMAP_CELLTYPE_[31:24] == "P";
  localparam RESET_VALUE = _TECHMAP_CELLTYPE_[23:16] == "1";
  localparam ENABLE_HIGH = _TECHMAP_CELLTYPE_[15:8] == "P";

  wire reset = RESET_HIGH ? R : ~R;
  wire enable = ENABLE_HIGH ? E : ~E;
  wire next = reset ? RESET_VALUE : D;

  generate
    if (CLOCK_RISING)
      \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .E(enable), .D(next), .Q(Q));
    else
      \$_DFFE_NP_ _TECHMAP_REPLACE_ (.C(C), .E(enable), .D(next), .Q(Q));
  endgenerate
endmodule
