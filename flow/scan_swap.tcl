# ============================================================
# scan_swap.tcl  Flops swapped to their scan twins
# ============================================================

source flow/stage.tcl

read_db $results/pdn.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------
# Swap
# ------------------------------------------------------------
# Each plain flop becomes its scan twin under the same instance name,
# with SE on scan_en. Until the chains are stitched by placement, SI
# takes the flop's own output, so shift holds every flop.
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        incr kept
        continue
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    foreach pin {D CLK QN} {
        [$twin findITerm $pin] connect [dict get $nets $pin]
    }
    [$twin findITerm SI] connect [dict get $nets QN]
    [$twin findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $twin
    }
    incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept kept off the chains"

if {$swapped == 0} {
    error "scan_swap: no flop was swapped"
}

global_connect
write_db $results/scan.odb
