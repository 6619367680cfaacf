# deliberate test bug: three delay cells ahead of one register's clock pin in the clock tree database, which
# check_clock_tree must catch
#
#   openroad -no_init -exit tests/faults/clock_delay.tcl   (env TREE, default build/pkd/7_cts.odb)

set tree [expr {[info exists ::env(TREE)] ? $::env(TREE) : "build/pkd/7_cts.odb"}]
read_db $tree
set block [ord::get_db_block]

set victim ""
foreach inst [$block getInsts] {
    if {[string match u_peak.* [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
        set victim $inst
        break
    }
}
if {$victim eq ""} {
    error "no register in u_peak"
}

set clock_pin [$victim findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
foreach step {1 2 3} {
    set delay [odb::dbInst_create $block $delay_cell fault_clock_delay_$step]
    $delay setLocation {*}[$victim getLocation]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block fault_clock_delay_net_$step]
    [$delay findITerm X] connect $net
}
$clock_pin connect $net
puts "FAULT three delay cells ahead of [$victim getName]/CLK"
write_db $tree
