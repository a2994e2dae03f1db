# Output ports taken off a netlist

lassign $argv source target
set ports [lrange $argv 2 end]
set file [open $source]
set text [read $file]
close $file

# Drop the ports from the header of the first module
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> header]} {
    puts stderr "remove_ports: no module header in $source"
    exit 1
}
set kept {}
foreach name [split [string range $text {*}$header] ,] {
    set name [string trim $name]
    if {$name ni $ports} { lappend kept $name }
}
set text [string replace $text {*}$header [join $kept ", "]]

# Declare them as plain wires
foreach port $ports {
    set pattern "(\n\\s*)output(\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)"
    if {![regsub $pattern $text {\1wire\2} text]} {
        puts stderr "remove_ports: $source has no output $port"
        exit 1
    }
    puts "remove_ports: $port is a wire in $target"
}

set file [open $target w]
puts -nonewline $file $text
close $file
