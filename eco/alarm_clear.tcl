# ----------------------------------------------------------------------
# alarm_clear.tcl  ALARM_EVENT bits 0 to 3 set on raise and clear
# ----------------------------------------------------------------------

# Synthesis folds each bit's rising-edge term into the o21ai in front of
# its event flop, D = ~((state_n | previous) & kept_n). That cell keeps
# its inputs and loses its output, and three spares of one group give
#
#   copy = ~state_n                          inverter
#   same = previous ? copy : state_n         mux2, state XNOR previous
#   D    = ~(same & kept_n)                  nand2, change or kept
#
# The state's inverse and the kept term are the replaced cell's own
# inputs. Only short nets beside the alarm registers are routed again,
# since the state's buffered copies run to the pad ring.

# Spares of the four groups nearest the event flops. In spare_07_07 the
# second NAND2 is taken: with the first taken, the farthest cell would be
# 150.7 um from an unused NAND2, and with the second it stays 144.8 um.
foreach {bit inverter mux nand} {
  0 spare_06_06_inv0 spare_06_06_mux0 spare_06_06_nand0
  1 spare_07_07_inv0 spare_07_07_mux0 spare_07_07_nand1
  2 spare_06_07_inv0 spare_06_07_mux0 spare_06_07_nand0
  3 spare_07_06_inv0 spare_07_06_mux0 spare_07_06_nand0
} {
  set event    [eco_cell "u_core.u_regs.alarm_event\\\[$bit\\\]\$_DFF_PN0_"]
  set previous [eco_cell "u_core.u_regs.alarm_prev\\\[$bit\\\]\$_DFF_PN0_"]
  set state    [eco_cell "u_core.u_regs.alarm_state\\\[$bit\\\]\$_DFF_PN0_"]

  # The set term, found from the event flop
  set term [[eco_driver [eco_net $event D]] getInst]
  eco_require_master $term sg13g2_o21ai_1
  if { [eco_net $term A2] ne [eco_net $previous Q] } {
    eco_error "[$term getName] does not read alarm_prev\[$bit\]"
  }
  set state_n [eco_net $term A1]
  set kept_n  [eco_net $term B1]
  set inverse [[eco_driver $state_n] getInst]
  eco_require_master $inverse sg13g2_inv_*
  set copy_buffer [[eco_driver [eco_net $inverse A]] getInst]
  eco_require_master $copy_buffer sg13g2_buf_*
  if { [eco_net $copy_buffer A] ne [eco_net $state Q] } {
    eco_error "[$inverse getName] does not invert a copy of alarm_state\[$bit\]"
  }
  puts "Bit $bit: set term [$term getName], state inverse [$state_n getName] from [$inverse getName], kept [$kept_n getName]"

  set inverter [eco_take_spare $inverter]
  set mux      [eco_take_spare $mux]
  set nand     [eco_take_spare $nand]

  set d    [eco_release_output $term]
  set copy [eco_new_net eco_clear_state$bit]
  set same [eco_new_net eco_clear_same$bit]

  eco_connect $inverter A  $state_n
  eco_connect $inverter Y  $copy
  eco_connect $mux      A0 $state_n
  eco_connect $mux      A1 $copy
  eco_connect $mux      S  [eco_net $previous Q]
  eco_connect $mux      X  $same
  eco_connect $nand     A  $same
  eco_connect $nand     B  $kept_n
  eco_connect $nand     Y  $d
}
