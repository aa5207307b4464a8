// The histogram macro model takes word loads from the testbench's package. The
// netlist checks run without that bench, so this package holds the load off.
package bseg_model_pkg;
  bit        hist_word_load = 1'b0;
  bit [5:0]  hist_word_address;
  bit [63:0] hist_word_value;
endpackage
