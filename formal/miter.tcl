set keep $::env(FORMAL_KEEP)
set apart $::env(FORMAL_APART)

foreach model [glob models/*.v] {
  yosys read_verilog -lib $model
}
yosys read_rtlil $::env(FORMAL_GOLD)
yosys read_rtlil $::env(FORMAL_GATE)

# A macro becomes ports: its pins are compared and its read data is shared.
foreach macro $::env(FORMAL_MACROS) {
  yosys expose -evert gold/t:$macro gate/t:$macro
}
yosys select -assert-none gold/t:* gate/t:* %u t:\$* %d

# kept registers
yosys select -none
foreach wire [concat $keep $apart] {
  yosys select -assert-count 1 gold/w:$wire
  yosys select -assert-count 1 gate/w:$wire
  yosys select -add gold/w:$wire gate/w:$wire
}
yosys select -set kept %
yosys select -clear
yosys select -set kept_cells @kept %ci1 t:\$dff %i
yosys select -assert-count [expr {2 * [llength [concat $keep $apart]]}] @kept_cells

# Every other flip-flop becomes a shared present-state input and a compared next-state and
# clock output. Equal next states from any shared state then stand for equal registers in
# every cycle, so the proof needs invariants only on the kept registers.
yosys expose -evert-dff t:\$dff @kept_cells %d

yosys select -none
foreach wire $keep {
  yosys select -add gold/w:$wire gate/w:$wire
}
yosys expose -dff %
yosys select -clear

yosys miter -equiv -flatten -make_outputs gold gate miter

# registers that may differ, for the harness as gold.NAME and gate.NAME
yosys select -none
foreach wire $apart {
  yosys select -add miter/w:gold.$wire miter/w:gate.$wire
}
yosys expose %
yosys select -clear

yosys read_verilog -formal -sv $::env(FORMAL_HARNESS)
yosys hierarchy -top [file rootname [file tail $::env(FORMAL_HARNESS)]]
yosys proc
yosys flatten
yosys setundef -zero -init
yosys setundef -undriven -anyseq
yosys opt_clean
yosys write_rtlil $::env(FORMAL_OUT)
