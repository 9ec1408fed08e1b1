yosys -import
source flow/platform.tcl

set design $::env(DESIGN)
set out $::env(OUT_DIR)
set files [split [string trim [exec jq -r {.files[]} $::env(DESIGN_JSON)]] "\n"]
set blackboxes [concat $sram_masters $::env(BLACKBOXES)]
set period_ps $::env(PERIOD_PS)

# kit cells and memories as boxes
set libs [concat [cell_libs SS] $sram_libs]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# elaborate
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
foreach box $blackboxes {
  lappend slang_args --blackboxed-module $box
}
read_slang {*}$slang_args {*}$files
setattr -unset init
hierarchy -check -top $design

# A hardened block is instantiated with no parameter override, and the back
# end reads no parameters on an instance, so its instances lose theirs.
foreach box $::env(BLACKBOXES) {
  set text [yosys tee -q -s result.string dump t:$box]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+) } $text] {
    setparam -unset $name t:$box
  }
}

# coarse and fine, flat; ABC only once at the end
synth -flatten -top $design -run :fine -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# registers keep the names of their outputs
splitnets
yosys rename -wire t:*DFF*

# flops from the first flavour only
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [seq_lib SS] {*}$dont_use_args
opt

setundef -zero

set constr $out/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary_vt"
puts $handle "set_load 3.898"
close $handle

set lib_args {}
foreach lib [cell_libs SS] {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $constr -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_$primary_vt A Y

tee -o $out/1_synth.check.txt check
tee -o $out/1_synth.stat.txt stat {*}[concat {*}[lmap lib $libs {list -liberty $lib}]]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
