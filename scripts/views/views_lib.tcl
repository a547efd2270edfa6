set views_root [file dirname [file normalize [info script]]]
source $views_root/../../flow/settings.tcl
source $views_root/../../flow/settings_layout.tcl
source $views_root/../../flow/lib.tcl

set generated_line "Generated from the final layout by make views and copied into views/ by make views-commit."

# CORNERS
# The kit characterizes its fast SRAM views at -55 C and its fast cells at -40 C.
set view_corners {
    slow_1p08V_125C {cells slow_1p08V_125C macros slow_1p08V_125C}
    typ_1p20V_25C {cells typ_1p20V_25C macros typ_1p20V_25C}
    fast_1p32V_m40C {cells fast_1p32V_m40C macros fast_1p32V_m55C}
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}

proc read_corner_libraries {name} {
    if {![dict exists $::view_corners $name]} {
        stop "no corner $name"
    }
    read_liberty $::platform_dir/lib/sg13g2_stdcell_[dict get $::view_corners $name cells].lib
    set design_corner $::corner
    set ::corner [dict get $::view_corners $name macros]
    foreach master $::macro_masters {
        read_liberty [macro_view $master lib]
    }
    set ::corner $design_corner
}

# Writes the text to the file behind the generated line, in the file format's own comment.
proc write_view {path text {comment "#"}} {
    set line [expr {$comment eq "#" ? "# $::generated_line" : "/* $::generated_line */"}]
    set handle [open $path w]
    puts $handle $line
    puts -nonewline $handle $text
    close $handle
}

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}
