# kit cells that the rtl instantiates, read as black boxes with their pin directions
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach macro $::env(RDC_MACROS) {
    yosys read_verilog -lib -DFUNCTIONAL $kit/sg13g2_sram/verilog/$macro.v
}
yosys read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# rtl, elaborated with the level's defines
set options {}
foreach define $::env(RDC_DEFINES) {
    lappend options -D $define
}
foreach folder $::env(RDC_INCLUDES) {
    lappend options -I $folder
}
yosys read_slang --top $::env(RDC_TOP) {*}$options -j $::env(RDC_THREADS) \
    --no-proc --best-effort-hierarchy --ignore-assertions --allow-use-before-declare {*}$::env(RDC_FILES)
yosys hierarchy -top $::env(RDC_TOP)

# case statements stay logic, since a rom would hide its address cone
yosys proc -norom
yosys flatten
yosys memory

# enables and synchronous resets become register pins before the netlist is split into bits
yosys opt_expr
yosys opt_clean
yosys opt_dff
yosys techmap
yosys opt_clean
yosys stat
yosys write_json $::env(RDC_NETLIST)
