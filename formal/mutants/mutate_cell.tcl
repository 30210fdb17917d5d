# Mutate one cell port bit
# Arguments: a named selection, the mode, the port, the bit, and optionally a line that the dump of
# the chosen cell must hold. Exactly one cell of the selection must remain. The mutation is the one
# that the mutants check describes for that cell, port and bit.
lassign $argv selection mode port bit must_hold
set must_hold [string trim $must_hold "\""]

# Read each listing back from a scratch file
set handle [file tempfile scratch]
close $handle

yosys tee -q -o $scratch select -list @$selection t:* %i
set handle [open $scratch]
set found {}
foreach line [split [string trim [read $handle]] "\n"] {
  if {$line ne ""} {
    lappend found $line
  }
}
close $handle

# Keep the cells whose dump holds the given line
if {$must_hold ne ""} {
  set kept {}
  foreach entry $found {
    lassign [split $entry /] module cell
    yosys tee -q -o $scratch dump $module/$cell
    set handle [open $scratch]
    set text [read $handle]
    close $handle
    if {[string first $must_hold $text] >= 0} {
      lappend kept $entry
    }
  }
  set found $kept
}

file delete $scratch

if {[llength $found] != 1} {
  error "mutate_cell: [llength $found] cells match, not one: $found"
}

lassign [split [lindex $found 0] /] module cell
yosys log "mutate_cell: $mode at $module $cell port $port bit $bit\n"
yosys mutate -mode $mode -module $module -cell $cell -port $port -portbit $bit
