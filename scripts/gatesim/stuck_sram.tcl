# ----------------------------------------------------------------------
# stuck_sram.tcl  SRAM model copy with one stuck-at-1 cell
# ----------------------------------------------------------------------

# The copy keeps the module name of the kit's behavioural core, so it
# replaces that file in a simulation. Only the instance whose path holds
# the given name gets the fault, at one address and one bit.
lassign $argv source target instance address bit

set file [open $source]
set text [read $file]
close $file

set fault "
reg stuck_here;
initial begin : find_instance
   string path;
   path = \$sformatf(\"%m\");
   stuck_here = 1'b0;
   for (int index = 0; index + [string length $instance] <= path.len(); index++) begin
      if (path.substr(index, index + [string length $instance] - 1) == \"$instance\") begin
         stuck_here = 1'b1;
      end
   end
   if (stuck_here) begin
      \$display(\"Stuck-at-1 cell in %m at address $address, bit $bit\");
   end
end

wire \[P_DATA_WIDTH-1:0\] stuck_mask = (stuck_here && ADDR_MUX == $address) ? (1 << $bit) : '0;
"

set clock_line [string first "\nalways @(posedge CLK_MUX)" $text]
set read_line  {dr_r<=memory[ADDR_MUX];}
if { $clock_line < 0 || [string first $read_line $text] < 0 } {
  error "$source does not have the expected read and clock lines"
}
set text [string replace $text $clock_line $clock_line "\n$fault"]
set text [string map [list $read_line {dr_r<=memory[ADDR_MUX] | stuck_mask;}] $text]

set file [open $target w]
puts $file "// Written by scripts/gatesim/stuck_sram.tcl from $source"
puts -nonewline $file $text
close $file
