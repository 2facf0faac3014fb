# Pins of a timing view replaced by those of views written with ideal clocks
# Usage, from the repository root: tclsh scripts/merge_view.tcl VIEW PORTS OUTPUT
# Each line of PORTS names a port and the view that its pin is taken from. The pin's tables keep their values and
# get template names of their own.
if {[llength $argv] != 3} {
    puts "usage: tclsh scripts/merge_view.tcl VIEW PORTS OUTPUT"
    exit 2
}
lassign $argv view_path ports_path output_path

proc fail {message} {
    puts "merge_view: FAIL $message"
    exit 1
}

proc read_lines {path} {
    set channel [open $path]
    set lines [split [read -nonewline $channel] "\n"]
    close $channel
    return $lines
}

# {name {first last}} of each group that opens on a line of its own, such as pin("x") or lu_table_template(t)
proc groups {lines pattern} {
    set found {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
        if {![regexp $pattern [lindex $lines $index] -> name]} continue
        set depth 0
        for {set last $index} {$last < [llength $lines]} {incr last} {
            set line [lindex $lines $last]
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth == 0} break
        }
        if {$depth != 0} { fail "group $name from line [expr {$index + 1}] never closes" }
        dict set found $name [list $index $last]
    }
    return $found
}

set pin_pattern {^\s*pin\("([^"]+)"\)\s*\{\s*$}
set template_pattern {^\s*lu_table_template\((\w+)\)\s*\{\s*$}

set lines [read_lines $view_path]
set sources {}
foreach line [read_lines $ports_path] {
    if {[llength $line] == 0} continue
    if {[llength $line] != 2} { fail "$ports_path: unreadable line '$line'" }
    dict set sources {*}$line
}
set ports [dict keys $sources]

set pins [groups $lines $pin_pattern]
set templates [groups $lines $template_pattern]
if {![dict size $pins] || ![dict size $templates]} { fail "$view_path holds no pins or no table templates" }

# No other pin may refer to a replaced one.
foreach line $lines {
    if {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related] && $related in $ports} {
        fail "$view_path has an arc related to $related, which is replaced"
    }
}

# the replaced pins, each table's template renamed after the view's last one
set next [expr {[tcl::mathfunc::max {*}[lmap name [dict keys $templates] { regsub {^\D+} $name {} }]] + 1}]
set added {}
set replacement {}
foreach port $ports {
    set ideal_path [dict get $sources $port]
    set ideal_lines [read_lines $ideal_path]
    set ideal_pins [groups $ideal_lines $pin_pattern]
    set ideal_templates [groups $ideal_lines $template_pattern]
    if {![dict exists $pins $port]} { fail "$view_path has no pin $port" }
    if {![dict exists $ideal_pins $port]} { fail "$ideal_path has no pin $port" }
    lassign [dict get $ideal_pins $port] first last
    set renamed {}
    set block {}
    set arcs 0
    foreach line [lrange $ideal_lines $first $last] {
        if {[regexp {^(\s*\w+\()(\w+)(\)\s*\{\s*)$} $line -> head template tail] && [dict exists $ideal_templates $template]} {
            if {![dict exists $renamed $template]} {
                dict set renamed $template template_$next
                lassign [dict get $ideal_templates $template] template_first template_last
                lappend added "  lu_table_template(template_$next) \{" {*}[lrange $ideal_lines $template_first+1 $template_last]
                incr next
            }
            set line "$head[dict get $renamed $template]$tail"
        }
        if {[regexp {^\s*timing\(\)} $line]} { incr arcs }
        lappend block $line
    }
    if {$arcs == 0} { fail "$ideal_path gives $port no arc" }
    dict set replacement [lindex [dict get $pins $port] 0] [list [lindex [dict get $pins $port] 1] $block]
}

# the renamed templates, after the view's last template
set after_templates [tcl::mathfunc::max {*}[lmap range [dict values $templates] { lindex $range 1 }]]

set output {}
for {set index 0} {$index < [llength $lines]} {incr index} {
    if {[dict exists $replacement $index]} {
        lassign [dict get $replacement $index] last block
        lappend output {*}$block
        set index $last
        continue
    }
    lappend output [lindex $lines $index]
    if {$index == $after_templates} {
        lappend output {*}$added
    }
}

if {[llength $ports]} {
    if {![regsub {^(/\* Timing view .*) \*/$} [lindex $output 0] "\\1, its ports bounded by a path delay taken by scripts/merge_view.tcl from a session with ideal clocks */" head]} {
        fail "$view_path does not begin with the line of scripts/handoff.tcl"
    }
    lset output 0 $head
}

set channel [open $output_path w]
fconfigure $channel -translation lf
puts $channel [join $output "\n"]
close $channel
puts "merge_view: $output_path takes [llength $ports] pins from views with ideal clocks[expr {[llength $ports] ? " ([join $ports { }])" : ""}]"
