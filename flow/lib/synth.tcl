yosys -import

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/setup.tcl

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Only sg13g2_dfrbp_1 is left for flops, because the floorplan stage swaps
# each one for its scan twin sg13g2_sdfrbp_1. sg13g2_mux2_2 is left to the
# clock muxes, which the top's flow finds by that cell: in x2 ABC mapped a
# data multiplexer of the start calculation to it, and the floorplan and
# clock steps took it for a clock mux.
set dont_use {}
foreach cell {sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_mux2_2} {
  lappend dont_use -dont_use $cell
}

# KIT CELLS AND MACROS
read_liberty -lib $cell_lib
set stat_libs [list -liberty $cell_lib]
foreach macro $macros {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  lappend stat_libs -liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach macro [lsort -unique $block_macros] {
  if {$macro ni $macros} {
    read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  }
}

# RTL
set slang_args [list --top $level -D SYNTHESIS --ignore-assertions]
if {[llength $mapped_apart]} {
  lappend slang_args --keep-hierarchy
}
foreach block $blocks {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level
foreach module $mapped_apart {
  select -assert-mod-count 1 ${module}\$*
  setattr -mod -set keep_hierarchy 1 ${module}\$*
}

# GENERIC SYNTHESIS
# Booth multipliers and carry-save adder trees: the error's product and the
# loop filter's sums met timing after the tree only with them
synth -top $level -flatten -booth -arith_tree -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Registers keep their RTL names, which equivalence and scan reports rely on
splitnets
yosys rename -wire {t:$_*DFF*}

# MAPPING
dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script flow/lib/abc.script -liberty $cell_lib {*}$dont_use -constr $build/abc.constr -D $clock_period_ps
setattr -mod -unset keep_hierarchy
flatten

setundef -zero
splitnets
opt_clean -purge
# One tie cell for each constant load. A single tie-high had held the reset pin
# of every flop without a reset, 2,692 of them at the top, on one net that
# nothing buffers because timing sees it as a constant.
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# REPORTS
tee -o $build/synth_stat.txt stat {*}$stat_libs

proc count_cells {selection} {
  set names [string trim [tee -q -s result.string select -list $selection]]
  return [expr {$names eq "" ? 0 : [llength [split $names "\n"]]}]
}
set total [count_cells "$level/t:*"]
set buffers [count_cells "$level/t:sg13g2_buf_*"]
set ties [count_cells "$level/t:sg13g2_tie*"]
set flops [count_cells "$level/t:sg13g2_dfrbp_*"]
set gates [count_cells "$level/t:sg13g2_slgcp_*"]
set macro_count [count_cells "$level/t:RM_IHPSG13_*"]
set block_count 0
foreach block $blocks {
  incr block_count [count_cells "$level/t:$block"]
}
set logic [expr {$total - $buffers - $ties - $macro_count - $block_count}]
set report [open $build/synth_cells.txt w]
puts $report [format "%-10s %7d" logic $logic]
puts $report [format "%-10s %7d" flops $flops]
puts $report [format "%-10s %7d" clock_gates $gates]
puts $report [format "%-10s %7d" buffers $buffers]
puts $report [format "%-10s %7d" ties $ties]
puts $report [format "%-10s %7d" macros $macro_count]
puts $report [format "%-10s %7d" blocks $block_count]
close $report

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

# The hardened blocks are instantiated without their parameter values,
# because OpenROAD's netlist reader takes no parameters.
if {[llength $blocks]} {
  set file [open $build/synth.v]
  set netlist [read $file]
  close $file
  foreach block $blocks {
    regsub -all "\n  $block #\\(\[^;\]*?\\n  \\) " $netlist "\n  $block " netlist
  }
  set file [open $build/synth.v w]
  puts -nonewline $file $netlist
  close $file
}
