# Yosys, run as: yosys -c flow/zionsville/synth.tcl (settings come from mk/synth.mk through the environment)
yosys -import

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBERTY AT THE SLOW CORNER
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set pad_lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set sram_libs [list \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]

foreach lib [list $cell_lib $pad_lib {*}$sram_libs] {
    read_liberty -lib $lib
}

# Pads are never logic, clock gates come only from the wrappers, and delay,
# tristate, scan and hold cells are left to the back end.
set dont_use {
    sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdf* sg13g2_antennanp
}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# READ
set slang_args [list --ignore-assertions --keep-hierarchy --top $top]
if {[info exists ::env(SYNTH_LANES)] && $::env(SYNTH_LANES) ne ""} {
    lappend slang_args -G LANES=$::env(SYNTH_LANES)
}
read_slang {*}$slang_args {*}$::env(SYNTH_RTL)
setattr -unset init
hierarchy -check -top $top

# An input pad whose signal is not used yet must still stay in the ring.
setattr -set keep 1 t:sg13g2_IOPad*

# COARSE, BY MODULE
# Equal registers stay apart: merged, one flop serves loads placed far apart
# and the final netlist no longer pairs with the RTL register by register
# (signoff-04's rtl check found 57 merged, such as the SRAM wrappers'
# check_pending flags). Unread and constant registers still go.
synth -top $top -run :coarse
yosys proc
set flop_types {$dff $adff $dffsr $aldff $dffe $adffe $sdff $sdffe $sdffce $dffsre $aldffe}
yosys setattr -set keep 1 {*}[lmap type $flop_types {string cat t: $type}]
synth -top $top -run coarse:fine
synth -top $top -run fine:check

# REGISTER NAMES
# Flip-flops are named after their register bit while each module is still
# whole, because merging a register with the nets it drives in a flat module
# keeps whichever name sorts first.
splitnets
opt_clean
yosys rename -wire -move-to-cell t:*DFF*
flatten
# A register that drove a module port kept a suffix, since a port's name is
# not moved. Inside the flat module it can take the plain name.
yosys rename -hide t:*DFF* {c:*$_*_} %i
yosys rename -wire -move-to-cell t:*DFF*
opt -purge

# opt_dff gives a register a new name when it splits off some of its bits,
# but keeps its hdlname, which is the register's name once more.
yosys cd $top
foreach cell [split [string trim [tee -q -s result.string select -list t:*DFF* {c:$*} %i]] "\n"] {
    set name [string range $cell [string length $top/] end]
    if {![rtlil::has_attr $top $name hdlname]} {
        continue
    }
    set register [string map {" " .} [rtlil::get_attr -string $top $name hdlname]]
    if {[catch {yosys rename $name $register}]} {
        yosys rename $register $register\$q
        yosys rename $name $register
    }
}
yosys cd ..

# MAPPING
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# ABC takes the load in fF.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -liberty $cell_lib {*}$dont_use_args -constr $out/abc.constr -D 10000 \
    -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# CHECKS
tee -q -o $out/check.txt check -mapped
select -assert-none {t:$*}
set lib_args [list -liberty $cell_lib -liberty $pad_lib]
foreach lib $sram_libs {
    lappend lib_args -liberty $lib
}
tee -q -o $out/stat.txt stat {*}$lib_args

# NETLIST
write_json $out/synth.json
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v.partial
file rename -force $out/synth.v.partial $out/synth.v
