#!/bin/sh
# Netlist simulation of the scan shift bench
# Usage: tools/scan_sim.sh TOP FILE... [+PLUSARG...] [-f ARGUMENT_FILE]
# Specify paths and timing checks of the cell models are off, so the netlist runs on the delays
# written in the models alone. The run exits with status 1 on $error.
set -eu
top=$1
shift
exec poppy sim --top "$top" --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" \
  --timescale 1ns/1ps -nospecify "$@"
