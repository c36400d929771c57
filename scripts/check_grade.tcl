#!/usr/bin/env tclsh
# Grade against the kit

proc stop {message} {
    puts "grade: $message"
    puts "grade: FAIL"
    exit 1
}

if {$argc != 1} {
    stop "usage: tclsh scripts/check_grade.tcl GRADE_FOLDER"
}
set grade [lindex $argv 0]
foreach name {PDK_ROOT FLOW_HOME} {
    if {![info exists env($name)]} {
        stop "$name is not set"
    }
}
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lefs [list $env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
foreach path [concat [list $grade/derate.tcl $grade/transition.tcl $grade/clock_trunk_ndr.tcl $grade/lib] $tech_lefs] {
    if {![file exists $path]} {
        stop "$path is missing"
    }
}
puts "grade: checking $grade against $env(PDK_ROOT)/ihp-sg13g2"
set failures {}
set judged 0

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc judge {ok text} {
    incr ::checked
    incr ::judged
    puts "grade: $text: [expr {$ok ? "ok" : "FAILED"}]"
    if {!$ok} {
        lappend ::failures $text
    }
}

# Run a grade file in a safe interpreter that records the timing commands instead of applying them
proc record {command args} {
    lappend ::calls [list $command {*}$args]
    return ""
}

proc run_grade_file {path setup} {
    set ::calls {}
    set interp [interp create -safe]
    foreach command {set_timing_derate set_max_transition create_ndr} {
        interp alias $interp $command {} record $command
    }
    $interp eval {
        proc current_design {} { return design }
        proc all_clocks {} { return clocks }
    }
    $interp eval $setup
    set status [catch {$interp eval [read_text $path]} message]
    interp delete $interp
    if {$status} {
        stop "[file tail $path] does not run: $message"
    }
    if {![llength $::calls]} {
        stop "[file tail $path] sets nothing"
    }
    return $::calls
}

# Split a command into its flags and its first number
proc parse_call {call} {
    set flags {}
    set value ""
    foreach word [lrange $call 1 end] {
        if {$value eq "" && [string is double -strict $word]} {
            set value $word
        } elseif {[string match -* $word]} {
            lappend flags $word
        }
    }
    if {$value eq ""} {
        stop "no value in: $call"
    }
    return [list $flags $value]
}

# Check the derates at every corner that the derate file names
set derate_path $grade/derate.tcl
if {![regexp {\$grade_corner\s+ni\s+\{([^\}]*)\}} [read_text $derate_path] -> corners] || ![llength $corners]} {
    stop "no corner list in $derate_path"
}
set checked 0
foreach corner $corners {
    foreach call [run_grade_file $derate_path [list set ::psr_corner $corner]] {
        if {[lindex $call 0] ne "set_timing_derate"} continue
        lassign [parse_call $call] flags value
        set kind [lsearch -inline -regexp $flags {^-(cell|net)_(delay|check)$}]
        set kind [expr {$kind eq "" ? "all" : [string range $kind 1 end]}]
        set sides [lsearch -all -inline -regexp $flags {^-(early|late)$}]
        if {![llength $sides]} {
            set sides {-early -late}
        }
        foreach side $sides {
            if {$side eq "-late"} {
                judge [expr {$value >= 1.0}] [format "derate %s late %s %.3f against at least 1" $corner $kind $value]
            } else {
                judge [expr {$value <= 1.0}] [format "derate %s early %s %.3f against at most 1" $corner $kind $value]
            }
        }
    }
}

if {!$checked} {
    stop "no set_timing_derate in $derate_path"
}

# Pair every Liberty copy with its kit file
set copies [lsort [glob -nocomplain -directory $grade/lib *.lib]]
if {![llength $copies]} {
    stop "no Liberty copies in $grade/lib"
}
set sources {}
foreach copy $copies {
    set source ""
    foreach folder {sg13g2_stdcell/lib sg13g2_sram/lib} {
        if {[file exists $kit/$folder/[file tail $copy]]} {
            set source $kit/$folder/[file tail $copy]
        }
    }
    if {$source eq ""} {
        stop "[file tail $copy] has no original in the kit"
    }
    lappend sources $copy $source
}

# Check the design transition limits against the tightest default of those kit files
set kit_default ""
foreach {copy source} $sources {
    if {![regexp {default_max_transition\s*:\s*"?([0-9.eE+-]+)} [read_text $source] -> value]} {
        stop "no default_max_transition in $source"
    }
    if {$kit_default eq "" || $value < $kit_default} {
        set kit_default $value
        set kit_default_file [file tail $source]
    }
}
set checked 0
foreach call [run_grade_file $grade/transition.tcl {}] {
    if {[lindex $call 0] ne "set_max_transition"} continue
    lassign [parse_call $call] flags value
    set path [expr {"-clock_path" in $flags ? "clock paths" : ("-data_path" in $flags ? "data paths" : "the design")}]
    judge [expr {$value <= $kit_default}] [format "transition limit on %s %.3f ns against the kit's %.3f ns (%s)" \
        $path $value $kit_default $kit_default_file]
}

if {!$checked} {
    stop "no set_max_transition in $grade/transition.tcl"
}

# Compare each copy line by line, where only transition limits may differ and only downwards
set limit_pattern {^(\s*(?:default_)?max_transition\s*:\s*"?)([0-9.eE+-]+)("?\s*;.*)$}
foreach {copy source} $sources {
    set copy_lines [split [read_text $copy] \n]
    set kit_lines [split [read_text $source] \n]
    set name [file tail $copy]
    if {[llength $copy_lines] != [llength $kit_lines]} {
        judge 0 "$name has [llength $copy_lines] lines against the kit's [llength $kit_lines]"
        continue
    }
    set limits 0
    set tightened 0
    set loose {}
    set changed {}
    set number 0
    foreach copy_line $copy_lines kit_line $kit_lines {
        incr number
        set kit_limit [regexp $limit_pattern $kit_line -> kit_head kit_value kit_tail]
        if {$kit_limit} {
            incr limits
        }
        if {$copy_line eq $kit_line} continue
        if {!$kit_limit || ![regexp $limit_pattern $copy_line -> head value tail] || $head ne $kit_head || $tail ne $kit_tail} {
            lappend changed $number
        } elseif {$value > $kit_value} {
            lappend loose $number
        } else {
            incr tightened
        }
    }
    judge [expr {![llength $loose]}] [format "%s %d transition limits, %d tightened, %d raised%s" $name $limits \
        $tightened [llength $loose] [expr {[llength $loose] ? " from line [lindex $loose 0]" : ""}]]
    judge [expr {![llength $changed]}] [format "%s other lines identical to the kit, %d differ%s" $name \
        [llength $changed] [expr {[llength $changed] ? " from line [lindex $changed 0]" : ""}]]
}

# Read a layer's minimum width, its minimum spacing and the widest spacing that applies at a given width
proc layer_rule {lef layer width} {
    if {![regexp "\nLAYER $layer\\s*\n(.*?)\nEND $layer\\s*\n" $lef -> body]} {
        return {}
    }
    if {![regexp {\n\s*MINWIDTH\s+([0-9.]+)\s*;} $body -> minimum_width]
        && ![regexp {\n\s*WIDTH\s+([0-9.]+)\s*;} $body -> minimum_width]} {
        return {}
    }
    set spacings [regexp -all -inline {\n\s*SPACING\s+[0-9.]+\s*;} $body]
    set spacings [lmap item $spacings {lindex $item 1}]
    set at_width $spacings
    if {[regexp {SPACINGTABLE\s+PARALLELRUNLENGTH[^\n]*\n(.*?);} $body -> table]} {
        foreach row [regexp -all -inline {WIDTH\s+[0-9.]+(?:\s+[0-9.]+)+} $table] {
            set values [lrange $row 2 end]
            lappend spacings {*}$values
            if {[lindex $row 1] <= $width} {
                set at_width $values
            }
        }
    }
    if {![llength $spacings]} {
        return {}
    }
    list $minimum_width [tcl::mathfunc::min {*}$spacings] [tcl::mathfunc::max {*}$at_width]
}

# Check the trunk rule against the stricter of the flow platform and kit technology LEFs
set lefs [lmap path $tech_lefs {read_text $path}]
set checked 0
foreach call [run_grade_file $grade/clock_trunk_ndr.tcl {}] {
    if {[lindex $call 0] ne "create_ndr"} continue
    set options [lrange $call 1 end]
    if {[llength $options] % 2} {
        stop "cannot read: $call"
    }
    set rule [expr {[dict exists $options -name] ? [dict get $options -name] : "unnamed rule"}]
    foreach option {-width -spacing} {
        if {![dict exists $options $option]} {
            stop "no $option in the rule $rule"
        }
        set pairs [dict get $options $option]
        if {[llength $pairs] < 2 || [llength $pairs] % 2} {
            stop "$rule $option is not a list of layers and values: $pairs"
        }
    }
    set widths [dict get $options -width]
    foreach {layer width} $widths {
        set kit_width 0
        set kit_spacing 0
        set kit_spacing_at_width 0
        foreach lef $lefs path $tech_lefs {
            set found [layer_rule $lef $layer $width]
            if {![llength $found]} {
                stop "no width and spacing of $layer in $path"
            }
            lassign $found minimum_width minimum_spacing spacing_at_width
            set kit_width [expr {max($kit_width, $minimum_width)}]
            set kit_spacing [expr {max($kit_spacing, $minimum_spacing)}]
            set kit_spacing_at_width [expr {max($kit_spacing_at_width, $spacing_at_width)}]
        }
        judge [expr {$width >= $kit_width}] [format "%s %s width %.3f um against the kit's minimum %.3f um" \
            $rule $layer $width $kit_width]
        if {![dict exists [dict get $options -spacing] $layer]} {
            stop "$rule gives $layer a width but no spacing"
        }
        set spacing [dict get $options -spacing $layer]
        judge [expr {$spacing >= $kit_spacing && $spacing >= $kit_spacing_at_width}] \
            [format "%s %s spacing %.3f um against the kit's minimum %.3f um, %.3f um at this width" \
            $rule $layer $spacing $kit_spacing $kit_spacing_at_width]
    }
    foreach layer [dict keys [dict get $options -spacing]] {
        if {![dict exists $widths $layer]} {
            stop "$rule gives $layer a spacing but no width"
        }
    }
}

if {!$checked} {
    stop "no create_ndr in $grade/clock_trunk_ndr.tcl"
}

if {[llength $failures]} {
    puts "grade: FAIL on [llength $failures] of $judged values, first: [lindex $failures 0]"
    exit 1
}
puts "grade: PASS"
