# Synthesis of one level

# Read the words of the command line
set top ""
set out ""
set sdc ""
set sdc_dir ""
set blackboxes {}
set resets {}
set async_clear 0
set threads 4
set effort medium
set sources {}
foreach word $argv {
    if {[regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        switch -- $key {
            top      { set top $value }
            out      { set out $value }
            sdc      { set sdc $value }
            sdc_dir  { set sdc_dir $value }
            blackbox { lappend blackboxes $value }
            reset    { lappend resets $value }
            async_clear { set async_clear $value }
            threads  { set threads $value }
            effort   { set effort $value }
            default  { error "unknown setting $key" }
        }
    } else {
        lappend sources $word
    }
}
if {$top eq "" || $out eq "" || $sdc eq "" || [llength $sources] == 0} {
    error "usage: synth.tcl top=NAME out=DIR sdc=FILE \[sdc_dir=DIR\] \[blackbox=MODULE\] \[reset=PORT\] \[async_clear=1\] \[threads=N\] SOURCES"
}
file mkdir $out
puts "synth: $top from [llength $sources] sources into $out"

# Load the slow corner, RVT first
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
flow_source $platform/setRC.tcl

# Bar cells the flow cannot carry
# Every flop must have a scan twin of SDFH kind, so only the RVT DFFHQNx1 and DFFHQNx2 stay free.
# The platform bars the x1p and xp sizes to ease routing, and the flow inserts scan flops itself.
set_dont_use [list \
    *x1p*_ASAP7* *xp*_ASAP7* \
    SDF* \
    DFFHQx4* DFFHQNx3* DFFL* DFFASRHQNx1* \
    DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL]

# Free the RVT flop with clear for registers that the RTL clears asynchronously
# Only the unscanned shift counter and scan enable flop of the top do so.
if {$async_clear} {
    unset_dont_use DFFASRHQNx1_ASAP7_75t_R
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Read the design
set read_options [list -top $top -arrays bits]
foreach module $blackboxes {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options $sources

# Keep registers as written
set_design_rules -same_polarity
if {[llength $resets] > 0} {
    set_reset_inputs $resets
}
set_register_policy keep
set_keep_registers
set_thread_count $threads

# Read the constraints
if {$sdc_dir ne ""} {
    read_sdc -read_dir $sdc_dir $sdc
} else {
    read_sdc $sdc
}

# Keep instantiated test and clock cells
set kept_cells [get_cells -quiet -hierarchical -filter {ref_name =~ *_ASAP7_75t_*}]
if {[llength $kept_cells] > 0} {
    set_dont_touch $kept_cells
}
puts "synth: [llength $kept_cells] instantiated cells kept"

# Build
synthesize -effort $effort -stages $out/stages

# Write the netlist and reports
write_netlist $out/synth.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -path_count 20 -group_path_count 20 > $out/paths_internal.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.txt

# Count cells by kind and threshold
set kinds [dict create flop 0 async_flop 0 latch 0 clock_gate 0 buffer 0 inverter 0 tie 0 logic 0 block 0]
set thresholds [dict create R 0 L 0 SL 0]
set total 0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    incr total
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        dict incr kinds block
        continue
    }
    dict incr thresholds $vt
    switch -glob -- $name {
        DFFASR*     { dict incr kinds async_flop }
        DFF* - SDF* { dict incr kinds flop }
        DHL* - DLL* { dict incr kinds latch }
        ICG*        { dict incr kinds clock_gate }
        BUF* - HB*  { dict incr kinds buffer }
        INV*        { dict incr kinds inverter }
        TIE*        { dict incr kinds tie }
        default     { dict incr kinds logic }
    }
}
set counts [open $out/counts.txt w]
puts $counts "design $top"
puts $counts "instances $total"
dict for {kind number} $kinds {
    puts $counts [format "kind %-10s %7d" $kind $number]
}
set cells [expr {$total - [dict get $kinds block]}]
dict for {vt number} $thresholds {
    set share [expr {$cells > 0 ? 100.0 * $number / $cells : 0.0}]
    puts $counts [format "vt   %-10s %7d %6.2f%%" $vt $number $share]
}
close $counts

set counts [open $out/counts.txt r]
puts [read $counts]
close $counts
puts "synth: worst slack [worst_slack -max] ps"

# Hold the SLVT share to the specification's 25%
set slvt_share [expr {$cells > 0 ? 100.0 * [dict get $thresholds SL] / $cells : 0.0}]
if {$slvt_share > 25.0} {
    error [format "SLVT share %.2f%% is over 25%%" $slvt_share]
}
