# Top scan flop swap

# Replace each plain flop by the scan flop of equal drive, keeping its name and nets
set block [ord::get_db_block]
set enable_net [$block findNet scan_enable]
if {$enable_net eq "NULL"} {
    error "scan swap: no scan_enable net"
}
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_([LRS]+)$} $master_name -> drive flavour]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$scan_master eq "NULL"} {
        error "scan swap: no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}

# Refuse a netlist that still holds a flop or latch without a scan twin
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        error "scan swap: [$inst getName] ($master_name) has no scan twin"
    }
}
puts "scan swap: $swapped flops replaced by SDFH"
