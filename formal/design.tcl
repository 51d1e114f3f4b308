set root $::env(FORMAL_ROOT)
set name $::env(FORMAL_NAME)

# macros as boxes, kit cells as models
foreach model [glob models/*.v] {
  yosys read_verilog -lib $model
}
yosys read_verilog formal/kit_cells.v

set sources {}
foreach source $::env(FORMAL_FILES) {
  lappend sources [file join $root $source]
}
yosys read_slang --top avocet_pims --ignore-assertions -j 4 {*}$sources

yosys hierarchy -top avocet_pims
yosys proc
yosys flatten
yosys memory_map
yosys opt_clean
yosys dffunmap

# the cuts in the miter cover plain flip-flops only
yosys select -assert-none t:\$*ff* t:\$*latch* %u t:\$mem* %u t:\$sr %u t:\$dff t:\$dlatch %u %d

yosys rename avocet_pims $name
yosys select $name
yosys write_rtlil -selected $::env(FORMAL_OUT)
