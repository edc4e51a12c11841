#!/bin/sh
# Four-state simulation of a bench
# Usage: tools/simulate.sh TOP LIBRARY_DIR FILE... [+PLUSARG...]
# Modules that no listed file holds are sought in LIBRARY_DIR. The run compiles and simulates at
# once, and exits with status 1 on $error or a failed assertion.
set -eu
top=$1
library=$2
shift 2
exec poppy sim --top "$top" --threads "${SIM_THREADS:-2}" --build-threads "${SIM_THREADS:-2}" \
  --timescale 1ns/1ps -y "$library" +libext+.sv "$@"
