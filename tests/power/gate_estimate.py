#!/usr/bin/env python3
# tests/power/gate_estimate.py DUTY_LOG NETLIST FLOP_UW LEAF_UW OLD_GATES
#
# Saving of the clock gates on the workload: each flop behind a gate stops
# its own clock pin and its share of the leaf buffers in the cycles in which
# the gate is shut. DUTY_LOG holds the DUTY lines of a workload run (cycles
# and open cycles per gate), NETLIST the synthesized netlist, from which the
# flops behind each gate are counted. FLOP_UW and LEAF_UW are the mean clock
# power of a flop and of the leaf tree per flop, in uW, when clocked every
# cycle. Gates whose name matches the pattern OLD_GATES were there before and
# are left out of the saving.

import re
import sys

duty_log, netlist_file = sys.argv[1], sys.argv[2]
flop_uw, leaf_uw, old_gates = float(sys.argv[3]), float(sys.argv[4]), re.compile(sys.argv[5])


def fail(message):
    sys.exit(f"gate estimate: {message}")


duty = {}
for line in open(duty_log):
    match = re.match(r"DUTY \S*?\.dut\.(\S+)\.u_duty (\d+) (\d+)$", line.strip())
    if match:
        duty[match.group(1)] = (int(match.group(2)), int(match.group(3)))
if not duty:
    fail(f"no DUTY line in {duty_log}")

# gate output nets and the flops on them
text = open(netlist_file).read()
gate_net = {}
for match in re.finditer(r"^\s*ICG\w+ \\?(\S+?)\.u_icg\s*\((.*?)\);", text, re.M | re.S):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
    gate_net[match.group(1)] = pins["GCLK"].strip()
flops = {}
for match in re.finditer(r"^\s*(DFF\w+|SDF\w+) (\S+)\s*\((.*?)\);", text, re.M | re.S):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    net = pins.get("CLK", "").strip()
    flops[net] = flops.get(net, 0) + 1

rows = []
for gate, net in sorted(gate_net.items()):
    if gate not in duty:
        fail(f"gate {gate} has no DUTY line")
    cycles, open_cycles = duty[gate]
    if cycles == 0:
        fail(f"gate {gate} saw no clock")
    bits = flops.get(net, 0)
    if old_gates.search(gate) or bits == 0:
        continue
    shut = 1.0 - open_cycles / cycles
    rows.append((gate, bits, open_cycles / cycles, bits * shut * (flop_uw + leaf_uw) / 1000.0))
missing = set(duty) - set(gate_net)
if missing:
    fail(f"{len(missing)} gates of the run are not in the netlist, such as {min(missing)}")

print(f"{'gate':70s} {'flops':>6s} {'open':>6s} {'saved mW':>9s}")
for gate, bits, share, saved in sorted(rows, key=lambda row: -row[3]):
    print(f"{gate:70s} {bits:6d} {share:6.3f} {saved:9.3f}")
gated = sum(row[1] for row in rows)
saved = sum(row[3] for row in rows)
mean_open = sum(row[1] * row[2] for row in rows) / gated if gated else 0.0
print(f"total: {len(rows)} gates, {gated} flops behind them, mean open share {mean_open:.3f}, "
      f"estimated saving {saved:.2f} mW")
