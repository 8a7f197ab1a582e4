#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

if [ $# -ne 1 ]; then
    echo "usage: tests/cases/four_state_fault.sh OUTPUT_DIR"
    exit 2
fi
output=$1

# The result queue's valid bits lose their reset, so res_valid stays unknown after a reset
rm -rf "$output"
mkdir -p "$output"
cp rtl/*.sv "$output"/
sed -i "s/^      entry_valid <= '0;$/      entry_valid <= entry_valid;/" "$output/collector.sv"
if cmp -s rtl/collector.sv "$output/collector.sv"; then
    echo "four_state_fault: the reset of entry_valid was not found in rtl/collector.sv"
    exit 1
fi
echo "four_state_fault: entry_valid keeps no reset in $output/collector.sv"
