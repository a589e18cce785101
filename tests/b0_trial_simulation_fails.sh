#!/bin/bash
# usage: tests/b0_trial_simulation_fails.sh B0_RTL_DIR A0_NETLIST
# The trial simulation must fail on an A0 netlist, which has neither the
# priority pick nor the sticky bit.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
[ $# -eq 2 ] && [ -d "$1" ] && [ -f "$2" ] || { echo "usage: $0 B0_RTL_DIR A0_NETLIST"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
"$root/eco/b0_trial_simulation.sh" "$1" "$2" "$work" | tee "$work/summary"
if grep -q "netlist +test=priority FAILED" "$work/summary" && grep -q "netlist +test=sticky FAILED" "$work/summary"; then
  echo "b0 trial simulation: fails on the A0 netlist, as it must"
  exit 0
fi
echo "b0 trial simulation: did NOT fail on the A0 netlist"
exit 1
