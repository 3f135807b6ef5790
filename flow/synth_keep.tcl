# ----------------------------------------------------------------------
# synth_keep.tcl  Keep every pad through synthesis
# ----------------------------------------------------------------------

# A pad whose core side nothing reads yet, such as scan_en before scan
# stitching, would otherwise be swept away with its port's only cell.
setattr -set keep 1 t:sg13g2_IOPad*

# Each SRAM's address and control registers stay its own. Their inputs are
# equal across the data memories and across the connection memories, so
# synthesis would otherwise merge them into one register that drives every
# macro of a group across the core (run B08: one address flop drove the
# data memories, and A_ADDR[5] of u_dm_a1 missed its slew limit). The plan
# puts each macro input right after a register of its own beside the macro.
# Write data and mask registers may still merge or fold to constants.
foreach wrapper {sram_512x16* sram_256x64*} {
  foreach reg {addr_q men_q wen_q ren_q} {
    setattr -set keep 1 "$wrapper/c:*$reg"
  }
}

# The register unit's copy of CONTROL serves the read multiplexer alone,
# beside it. Merged with the configuration outputs, it would take the read
# from a register whose fanout spans the core.
setattr -set keep 1 regs*/c:*control_copy*
