#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_groups.py  Workload power by unit and gating group
# ----------------------------------------------------------------------

"""Usage: power_groups.py INSTANCES.tsv

Reads the per-instance power table of a sign-off power run and prints
the power of the core's flops by unit and by the gating groups of the
plan, the clock tree by kind of cell, and an estimate of each group's
gain: its flops' power and the leaf clock power of as many register
sinks, at the mean leaf power per core register."""

import re
import sys
from collections import defaultdict

# Register names of release 1.0, then those of release 1.1's gated RTL
GROUPS = [
    ("tsi_ctl page map",         r"u_core\.u_tsi_ctl\.((flip_unit|page|flip_parity)\b|g_flip\[\d+\]\.entry_)"),
    ("tsi_ctl validity and age", r"u_core\.u_tsi_ctl\.((trib_age|trib_valid)\b|g_age\[\d+\]\.g_trib\[\d+\]\.entry_)"),
    ("regs tributary status",    r"u_core\.u_regs\.(trib_(lop|ais|lof|lomf)\b|g_trib_group\[\d+\]\.(lop|ais|lof|lomf)\b)"),
    ("regs registers",           r"u_core\.u_regs\.(parity_count|crc_count|pointer_count|pointer_stored|returned|host_rdata|idle_code)\b"),
    ("egr_if FIFO entries",      r"u_core\.u_egr_if\.(entry\b|g_entry\[\d+\]\.entry_q\b)"),
    ("sts_ptr path state",       r"u_core\.u_sts_ptr\.((pointer|new_pointer|new_count|invalid_count|ais_count|state|lock"
                                 r"|justify_inc|justify_dec|h1_byte|spe_row|spe_column|vphase_next|vphase)\b"
                                 r"|g_path\[\d+\]\.)"),
]

FLOP   = re.compile(r"^sg13g2_s?dfrbp")
GATE   = re.compile(r"^sg13g2_slgcp")
LEAF       = re.compile(r"^clkbuf_leaf_")
GATED_LEAF = re.compile(r"^clkbuf_gate\d+_\d+$")
GATE_TREE  = re.compile(r"^clkbuf_gates?_(root|l\d+)")

if len(sys.argv) != 2:
    sys.exit(__doc__)

rows = []
with open(sys.argv[1]) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        sys.exit(f"power_groups: unexpected header {header}")
    for number, line in enumerate(table, start=2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 6:
            sys.exit(f"power_groups: line {number} has {len(fields)} fields")
        rows.append((fields[0], fields[1], float(fields[5])))

if not rows:
    sys.exit("power_groups: no instances")

# Flops by unit and group
unit_power   = defaultdict(float)
unit_count   = defaultdict(int)
group_power  = defaultdict(float)
group_count  = defaultdict(int)
clock_power  = defaultdict(float)
clock_count  = defaultdict(int)
core_flops   = 0

for name, cell, power in rows:
    if FLOP.match(cell) and name.startswith("u_core."):
        core_flops += 1
        unit = name.split(".")[1]
        unit_power[unit] += power
        unit_count[unit] += 1
        for group, pattern in GROUPS:
            if re.match(pattern, name):
                group_power[group] += power
                group_count[group] += 1
                break
    elif GATE.match(cell):
        clock_power["clock gates"] += power
        clock_count["clock gates"] += 1
    elif name.startswith("clk"):
        if LEAF.match(name):
            kind = "leaf buffers"
        elif GATED_LEAF.match(name):
            kind = "gated leaf buffers"
        elif GATE_TREE.match(name):
            kind = "gate tree"
        elif name.startswith("clkload"):
            kind = "dummy loads"
        else:
            kind = "upper tree"
        clock_power[kind] += power
        clock_count[kind] += 1

if core_flops == 0 or clock_count["leaf buffers"] == 0:
    sys.exit("power_groups: no core flops or no leaf clock buffers found")

leaf_per_flop = clock_power["leaf buffers"] / core_flops

print("Core flops by unit")
print(f"  {'unit':<24} {'flops':>6} {'mW':>8}")
for unit in sorted(unit_power, key=unit_power.get, reverse=True):
    print(f"  {unit:<24} {unit_count[unit]:>6} {unit_power[unit] * 1e3:>8.3f}")
print(f"  {'all':<24} {core_flops:>6} {sum(unit_power.values()) * 1e3:>8.3f}")

print()
print("Clock network by kind")
for kind in sorted(clock_power):
    print(f"  {kind:<24} {clock_count[kind]:>6} {clock_power[kind] * 1e3:>8.3f}")
print(f"  leaf power per core register {leaf_per_flop * 1e6:.2f} uW")

print()
print("Gating groups, with the leaf clock power of as many register sinks")
print(f"  {'group':<26} {'flops':>6} {'flop mW':>8} {'leaf mW':>8} {'sum mW':>8}")
total_flops = total_power = total_leaf = 0.0
for group, _ in GROUPS:
    count = group_count[group]
    if count == 0:
        sys.exit(f"power_groups: no flop matches the group {group}")
    leaf = count * leaf_per_flop
    total_flops += count
    total_power += group_power[group]
    total_leaf  += leaf
    print(f"  {group:<26} {count:>6} {group_power[group] * 1e3:>8.3f} {leaf * 1e3:>8.3f} {(group_power[group] + leaf) * 1e3:>8.3f}")
print(f"  {'all groups':<26} {int(total_flops):>6} {total_power * 1e3:>8.3f} {total_leaf * 1e3:>8.3f} {(total_power + total_leaf) * 1e3:>8.3f}")
