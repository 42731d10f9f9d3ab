#!/usr/bin/env tclsh
# Prints one figure of a grade's figures file: grade_figure.tcl FILE NAME
if {[llength $argv] != 2} {
    puts stderr "usage: grade_figure.tcl FILE NAME"
    exit 2
}
lassign $argv file name
source $file
if {![info exists $name]} {
    puts stderr "$file sets no $name"
    exit 1
}
puts [set $name]
