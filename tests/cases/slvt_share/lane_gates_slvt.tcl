# fails: slvt_share
# edits: tir_lane
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_def $::env(CASE_DEF)

# Every inverter, buffer and two-input gate of the lane takes its super-low threshold twin.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(INV|BUF|NAND2|NOR2|AND2|OR2|XOR2|XNOR2)\w*_ASAP7_75t_(R|L)$} $name]} {
        $inst swapMaster [$db findMaster [regsub {_(R|L)$} $name _SL]]
    }
}
write_def $::env(CASE_OUT)
