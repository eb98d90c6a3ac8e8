#!/usr/bin/env bash
# Run-time copy of the kit's fakeram_256x128 model for the simulations of the checks
# Its specify block does not parse in Icarus and is dropped. Its write ORs
# the data into the old word, which keeps the power-up X (in Verilator,
# random bits) through the zero initialization, so the copy writes the word
# as the macro does.
set -euo pipefail
kit_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram_256x128.v
sed -e '/^ *specify/,/^ *endspecify/d' \
    -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$kit_model" > "$1"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$1"; then
  echo "kit_sram_model: the write in $kit_model is not the one expected"
  exit 1
fi
