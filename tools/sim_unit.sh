#!/usr/bin/env bash
# ============================================================================
# sim_unit.sh  Runs one unit testbench in poppy
# ============================================================================
#
# Usage: tools/sim_unit.sh TOP SEED NAME=VALUE|- [-DNAME] [-v LIBFILE] FILE...
# The exit status is poppy's: non-zero on $error, $fatal or a failed assertion.

set -eu

top=$1
seed=$2
param=$3
shift 3

params=()
if [ "$param" != "-" ]; then
  params=(-G "$param")
fi

exec "${POPPY:-poppy}" sim --threads 4 --timescale 1ns/1ps "${params[@]}" --top "$top" --seed "$seed" "$@"
