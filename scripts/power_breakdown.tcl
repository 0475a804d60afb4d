# usage: POWER_SIGNOFF=<sign-off folder> POWER_OUT=<folder> openroad -no_init -exit scripts/power_breakdown.tcl

proc fail {message} {
    puts "Error: $message"
    exit 1
}

proc need {path} {
    if {![file readable $path]} { fail "missing input $path" }
    return $path
}

proc plain {object} {
    string map {\\ {}} [get_full_name $object]
}

foreach name {POWER_SIGNOFF POWER_OUT FLOW_HOME} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set signoff [file normalize $::env(POWER_SIGNOFF)]
set out [file normalize $::env(POWER_OUT)]

set libs [list \
    [need $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib] \
    [need $signoff/power/macro0.lib] \
    [need $signoff/power/macro1.lib]]
set odb [need $signoff/layout/final.odb]
set spef [need $signoff/parasitics/typ_1p20V_25C.spef]
set ports [need $signoff/power/ports.sdc]
set mode [need $signoff/power/mode.sdc]
set annotation [need $signoff/activity/activity.tcl]
file mkdir $out

# inputs, in the order of the sign-off power step
if {[catch {
    foreach lib $libs { read_liberty $lib }
    read_db $odb
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    source $ports
} message]} { fail $message }

namespace eval ::so {}
if {[catch { source $annotation } message]} { fail $message }
if {![array exists ::so::activity]} { fail "$annotation set no activity" }

proc dump_instances {path} {
    set table [open $path w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst [sta::network_leaf_instances] {
        set cell [get_property $inst ref_name]
        puts $table [join [list [plain $inst] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
    close $table
}

proc report {label path} {
    sta::redirect_string_begin
    report_power -digits 6
    set text [sta::redirect_string_end]
    set stream [open $path w]
    puts -nonewline $stream $text
    close $stream
    puts "== report_power, $label"
    puts $text
}

# workload, exactly as the sign-off power step computes it
report workload $out/report_workload.txt
dump_instances $out/instances_workload.tsv

# The sign-off power step defines no clock, so report_power puts the tree into Combinational. The clocks of the
# sign-off's mode SDC are created here, propagated, only to find the clock network and for OpenSTA's own grouping.
# With a clock defined the tool takes the clock's rate instead of the annotation on register clock pins and on the
# macros' outputs, so this report is not the workload's power.
set clock_lines 0
set stream [open $mode]
while {[gets $stream line] >= 0} {
    if {[regexp {^(create_clock|set_propagated_clock) } $line]} {
        eval $line
        incr clock_lines
    }
}
close $stream
if {$clock_lines == 0} { fail "no create_clock in $mode" }
report "clocks defined" $out/report_clocks_defined.txt

# registers and the tree buffer or gate that drives each clock pin
set registers [dict create]
set stream [open $out/registers.tsv w]
puts $stream "register\tcell\tclock_driver"
foreach inst [all_registers -cells] {
    dict set registers [plain $inst] 1
    set clock_driver ?
    foreach pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name =~ *CLK*"] {
        if {[$pin net] eq "NULL"} continue
        set driver [lindex [get_pins -quiet -of_objects [$pin net] -filter "direction == output"] 0]
        if {$driver ne ""} { set clock_driver [plain [$driver instance]] }
    }
    puts $stream [join [list [plain $inst] [get_property $inst ref_name] $clock_driver] \t]
}
close $stream

# hold multiplexers in front of enabled registers, with the duty of their select
set stream [open $out/holds.tsv w]
puts $stream "register\tdriver_cell\tselect_duty\thold_input"
foreach name [dict keys $registers] {
    if {![regexp {\$_S?DFF(C)?E_} $name]} continue
    set inst [get_cells $name]
    set d [get_pins -quiet -of_objects $inst -filter "lib_pin_name == D"]
    set q [get_pins -quiet -of_objects $inst -filter "lib_pin_name == Q"]
    if {$d eq "" || $q eq "" || [$d net] eq "NULL" || [$q net] eq "NULL"} continue
    set driver [lindex [get_pins -quiet -of_objects [$d net] -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set mux [$driver instance]
    set cell [get_property $mux ref_name]
    set duty ?
    set hold ?
    if {[string match sg13g2_mux2_* $cell]} {
        set duty [lindex [get_property [get_pins -of_objects $mux -filter "lib_pin_name == S"] activity] 1]
        foreach side {A0 A1} {
            set input [get_pins -of_objects $mux -filter "lib_pin_name == $side"]
            if {[$input net] eq [$q net]} { set hold $side }
        }
    }
    puts $stream [join [list $name $cell $duty $hold] \t]
}
close $stream

set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [string map {\\ {}} [$inst getName]] 1 }
}
if {[dict size $macros] == 0} { fail "no macro in $odb" }

# clock network: every output that a clock reaches, its driver and its loads
# A macro's clock-to-output arcs carry the clock onto its data outputs. The outputs of registers and macros and
# everything fed by them are left out.
set rows {}
foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]] == 0} continue
    if {[get_property $pin direction] ne "output"} continue
    set inst [$pin instance]
    if {[dict exists $registers [plain $inst]] || [dict exists $macros [plain $inst]]} continue
    set input_driver ?
    foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        if {[llength [get_property $input clocks]] == 0} continue
        set driver [lindex [get_pins -quiet -of_objects [$input net] -filter "direction == output"] 0]
        set input_driver [expr {$driver eq "" ? "port" : [plain [$driver instance]]}]
    }
    lappend rows [list $pin $inst $input_driver]
}
set data_cone $macros
set grown 1
while {$grown} {
    set grown 0
    foreach row $rows {
        lassign $row pin inst input_driver
        if {[dict exists $data_cone $input_driver] && ![dict exists $data_cone [plain $inst]]} {
            dict set data_cone [plain $inst] 1
            set grown 1
        }
    }
}

set clock_pins [dict create]
set nets [open $out/clock_nets.tsv w]
puts $nets "driver\tcell\tinput_driver\tloads\tregister_clock_loads\tgate_loads\tnet"
foreach row $rows {
    lassign $row pin inst input_driver
    if {[dict exists $data_cone [plain $inst]]} continue
    dict set clock_pins [plain $pin] 1
    set net [$pin net]
    set loads 0
    set register_loads 0
    set gate_loads 0
    set net_name ""
    if {$net ne "NULL"} {
        set net_name [plain $net]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            dict set clock_pins [plain $load] 1
            incr loads
            set load_cell [get_property [$load instance] ref_name]
            if {[string match sg13g2_slgcp* $load_cell]} {
                incr gate_loads
            } elseif {[dict exists $registers [plain [$load instance]]] || [dict exists $macros [plain [$load instance]]]} {
                incr register_loads
            }
        }
    }
    puts $nets [join [list [plain $inst] [get_property $inst ref_name] $input_driver $loads $register_loads $gate_loads $net_name] \t]
}
close $nets
puts "DATA CONE [expr {[dict size $data_cone] - [dict size $macros]}] cells"
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [$clock sources] { lappend clock_ports [get_full_name $source] }
}
if {[dict size $clock_pins] == 0 || [llength $clock_ports] == 0} { fail "no clock network found" }
puts "CLOCK PINS [dict size $clock_pins] PORTS $clock_ports"

# Deleting the clocks brings back the annotated activity on every pin while report_power keeps the clock network
# it found, so this report has the workload's total with the tree in Clock.
foreach clock [all_clocks] { delete_clock $clock }
report "clocks deleted" $out/report_clocks_deleted.txt

# clock only: every pin and port outside the clock network toggles no more, with its duty kept so that
# state-dependent internal power and leakage see the workload's states
set silenced 0
foreach pin [get_pins -hierarchical *] {
    set name [plain $pin]
    if {[dict exists $clock_pins $name]} continue
    set key [string map {/ .} $name]
    if {![info exists ::so::activity($key)]} continue
    sta::set_power_pin_activity $pin 0 [lindex $::so::activity($key) 1]
    incr silenced
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || ![info exists ::so::activity($name)]} continue
    sta::set_power_input_port_activity $port 0 [lindex $::so::activity($name) 1]
    incr silenced
}
puts "SILENCED $silenced"
report "clock only" $out/report_clock_only.txt
dump_instances $out/instances_clock_only.tsv
puts "SCRIPT FINISHED"
