#!/usr/bin/env bash
# ============================================================================
# run_units.sh  Lint and unit testbenches in Verilator and the simulator
# ============================================================================
#
# Usage: tb/unit/run_units.sh [testbench ...]   (from the project root)
# Exits non-zero if a lint, build or run fails or a run does not end in PASS.

set -u

cd "$(dirname "$0")/../.."

: "${PDK_ROOT:?PDK_ROOT is not set}"
STDCELL=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
OUT=build/unit
THREADS=4
SEEDS="1 2 3"

KIT_MODELS=(
  -v "$STDCELL/sg13g2_stdcell.v"
  -v "$STDCELL/sg13g2_udp.v"
  -v "$SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  -v "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  -v "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  -v "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  -v "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

RTL=(
  rtl/sram_sp_512x32.sv
  rtl/sram_sp_512x64.sv
  rtl/sram_tp_512x32.sv
  rtl/clock_gate.sv
  rtl/clock_mux_test.sv
  rtl/sync_2ff.sv
  rtl/reset_sync.sv
  rtl/clock_mux_glitchfree.sv
  rtl/clock_reset.sv
  rtl/reg_port.sv
)

# Runs: name, testbench top, parameter override (or -)
RUNS=(
  "sram_sp_512x32       tb_sram_sp               WIDTH=32"
  "sram_sp_512x64       tb_sram_sp               WIDTH=64"
  "sram_tp_512x32       tb_sram_tp               -"
  "clock_gate           tb_clock_gate            -"
  "clock_mux_test       tb_clock_mux_test        -"
  "sync_2ff             tb_sync_2ff              -"
  "reset_sync           tb_reset_sync            -"
  "clock_mux_glitchfree tb_clock_mux_glitchfree  -"
  "clock_reset          tb_clock_reset           -"
  "reg_port             tb_reg_port              -"
)

mkdir -p "$OUT"
failures=0

fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

for file in "${RTL[@]}"; do
  top=$(basename "$file" .sv)
  if [ $# -gt 0 ] && [[ " $* " != *" $top "* ]]; then
    continue
  fi
  if ! verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL \
       tb/unit/lint.vlt "${RTL[@]}" "${KIT_MODELS[@]}" --top-module "$top" \
       > "$OUT/lint_$top.log" 2>&1; then
    cat "$OUT/lint_$top.log"
    fail "lint $top"
  fi
done

# ----------------------------------------------------------------------------
# Testbenches
# ----------------------------------------------------------------------------

check_log() {
  local log=$1
  local label=$2
  if ! grep -q "^PASS" "$log" || grep -q "FAIL\|%Error\|ERROR" "$log"; then
    tail -20 "$log"
    fail "$label"
  else
    echo "pass $label"
  fi
}

for run in "${RUNS[@]}"; do
  read -r name tb param <<< "$run"
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  vl_param=()
  if [ "$param" != "-" ]; then
    vl_param=("-G$param")
  fi
  files=("${RTL[@]}" "tb/unit/$tb.sv")

  # Verilator
  dir=$OUT/$name
  rm -rf "$dir"
  if verilator --binary --timing -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
       --timescale 1ns/1ps -DFUNCTIONAL -j "$THREADS" --build-jobs "$THREADS" \
       "${vl_param[@]}" --top-module "$tb" --Mdir "$dir" -o "$tb" \
       "${files[@]}" "${KIT_MODELS[@]}" > "$OUT/build_$name.log" 2>&1; then
    for seed in $SEEDS; do
      log=$OUT/verilator_${name}_$seed.log
      "$dir/$tb" +verilator+seed+$seed > "$log" 2>&1
      rc=$?
      [ $rc -eq 0 ] || echo "exit $rc" >> "$log"
      [ $rc -eq 0 ] || fail "verilator $name seed $seed (exit $rc)"
      check_log "$log" "verilator $name seed $seed"
    done
  else
    tail -20 "$OUT/build_$name.log"
    fail "verilator build $name"
  fi

  # Simulator
  for seed in $SEEDS; do
    log=$OUT/sim_${name}_$seed.log
    tools/sim_unit.sh "$tb" "$seed" "$param" -DFUNCTIONAL "${files[@]}" "${KIT_MODELS[@]}" > "$log" 2>&1
    rc=$?
    [ $rc -eq 0 ] || fail "simulator $name seed $seed (exit $rc)"
    check_log "$log" "simulator $name seed $seed"
  done
done

# ----------------------------------------------------------------------------
# Equalizer and phase tracker, one build for each tap count
# ----------------------------------------------------------------------------

BACK_END=(
  rtl/axm_pkg.sv
  rtl/axm_tables_pkg.sv
  rtl/clock_gate.sv
  rtl/sine_cosine_table.sv
  rtl/slicer.sv
  rtl/equalizer.sv
  rtl/phase_tracker.sv
)

# The assertions' disable iff on the reset reads to lint as a synchronous use.
if [ $# -eq 0 ] || [[ " $* " == *" phase_tracker "* ]]; then
  for top in equalizer phase_tracker; do
    if ! verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET --timescale 1ns/1ps -DFUNCTIONAL \
         tb/unit/lint.vlt "${BACK_END[@]}" "${KIT_MODELS[@]}" --top-module "$top" \
         > "$OUT/lint_$top.log" 2>&1; then
      cat "$OUT/lint_$top.log"
      fail "lint $top"
    fi
  done
  for taps in 3 5 7; do
    name=phase_tracker_$taps
    dir=$OUT/$name
    rm -rf "$dir"
    if verilator --binary --timing -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style --timescale 1ns/1ps \
         -DFUNCTIONAL -j "$THREADS" --build-jobs "$THREADS" -GN_TAPS=$taps --top-module phase_tracker_tb \
         --Mdir "$dir" -o phase_tracker_tb "${BACK_END[@]}" tb/unit/phase_tracker_tb.sv "${KIT_MODELS[@]}" \
         > "$OUT/build_$name.log" 2>&1; then
      for seed in $SEEDS; do
        log=$OUT/verilator_${name}_$seed.log
        "$dir/phase_tracker_tb" +verilator+seed+$seed > "$log" 2>&1 || fail "verilator $name seed $seed"
        if grep -q "^UNIT PASS" "$log"; then
          echo "pass verilator $name seed $seed"
        else
          tail -20 "$log"
          fail "verilator $name seed $seed"
        fi
      done
    else
      tail -20 "$OUT/build_$name.log"
      fail "verilator build $name"
    fi
    for seed in $SEEDS; do
      log=$OUT/sim_${name}_$seed.log
      tools/sim_unit.sh phase_tracker_tb "$seed" "N_TAPS=$taps" -DFUNCTIONAL "${BACK_END[@]}" \
        tb/unit/phase_tracker_tb.sv "${KIT_MODELS[@]}" > "$log" 2>&1 || fail "simulator $name seed $seed"
      if grep -q "^UNIT PASS" "$log"; then
        echo "pass simulator $name seed $seed"
      else
        tail -20 "$log"
        fail "simulator $name seed $seed"
      fi
    done
  done
fi

# ----------------------------------------------------------------------------
# Demapper
# ----------------------------------------------------------------------------

DEMAPPER=(
  rtl/axm_pkg.sv
  rtl/axm_tables_pkg.sv
  rtl/constellation_pkg.sv
  rtl/clock_gate.sv
  rtl/point_builder.sv
  rtl/point_table.sv
  rtl/point_scaler.sv
  rtl/distance_unit.sv
  rtl/minimum_search.sv
  rtl/demapper.sv
)

if [ $# -eq 0 ] || [[ " $* " == *" demapper "* ]]; then
  if ! verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET --timescale 1ns/1ps -DFUNCTIONAL \
       tb/unit/lint.vlt tb/unit/demapper_lint.vlt "${DEMAPPER[@]}" "${KIT_MODELS[@]}" \
       --top-module demapper > "$OUT/lint_demapper.log" 2>&1; then
    cat "$OUT/lint_demapper.log"
    fail "lint demapper"
  fi
  dir=$OUT/demapper
  rm -rf "$dir"
  if verilator --binary --timing --assert -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style --timescale 1ns/1ps \
       -DFUNCTIONAL -j "$THREADS" --build-jobs "$THREADS" --top-module demapper_tb --Mdir "$dir" -o demapper_tb \
       "${DEMAPPER[@]}" tb/unit/demapper_tb.sv "${KIT_MODELS[@]}" > "$OUT/build_demapper.log" 2>&1; then
    for seed in $SEEDS; do
      log=$OUT/verilator_demapper_$seed.log
      "$dir/demapper_tb" +verilator+seed+$seed > "$log" 2>&1 || fail "verilator demapper seed $seed"
      if grep -q "^UNIT PASS" "$log"; then
        echo "pass verilator demapper seed $seed"
      else
        tail -20 "$log"
        fail "verilator demapper seed $seed"
      fi
    done
  else
    tail -20 "$OUT/build_demapper.log"
    fail "verilator build demapper"
  fi
  for seed in $SEEDS; do
    log=$OUT/sim_demapper_$seed.log
    tools/sim_unit.sh demapper_tb "$seed" - -DFUNCTIONAL "${DEMAPPER[@]}" tb/unit/demapper_tb.sv \
      "${KIT_MODELS[@]}" > "$log" 2>&1 || fail "simulator demapper seed $seed"
    if grep -q "^UNIT PASS" "$log"; then
      echo "pass simulator demapper seed $seed"
    else
      tail -20 "$log"
      fail "simulator demapper seed $seed"
    fi
  done
fi

# ----------------------------------------------------------------------------
# Output buffer and core registers
# ----------------------------------------------------------------------------

OUTPUT_BUFFER=(
  rtl/clock_gate.sv
  rtl/sync_2ff.sv
  rtl/reset_sync.sv
  rtl/sram_tp_512x32.sv
  rtl/descriptor_fifo.sv
  rtl/llr_packer.sv
  rtl/output_fifo_write.sv
  rtl/output_fifo_read.sv
  rtl/output_buffer.sv
)
CSR=(
  rtl/axm_pkg.sv
  rtl/sync_2ff.sv
  rtl/clock_gate.sv
  rtl/csr.sv
)

for name in output_buffer csr; do
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  if [ "$name" = csr ]; then
    files=("${CSR[@]}")
  else
    files=("${OUTPUT_BUFFER[@]}")
  fi
  if ! verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-UNUSEDPARAM --timescale 1ns/1ps -DFUNCTIONAL \
       tb/unit/lint.vlt "${files[@]}" "${KIT_MODELS[@]}" --top-module "$name" \
       > "$OUT/lint_$name.log" 2>&1; then
    cat "$OUT/lint_$name.log"
    fail "lint $name"
  fi
  dir=$OUT/$name
  rm -rf "$dir"
  if verilator --binary --timing -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
       --timescale 1ns/1ps -DFUNCTIONAL -j "$THREADS" --build-jobs "$THREADS" \
       --top-module "${name}_tb" --Mdir "$dir" -o "${name}_tb" \
       "${files[@]}" "tb/unit/${name}_tb.sv" "${KIT_MODELS[@]}" > "$OUT/build_$name.log" 2>&1; then
    for seed in $SEEDS; do
      log=$OUT/verilator_${name}_$seed.log
      "$dir/${name}_tb" +verilator+seed+$seed > "$log" 2>&1 || fail "verilator $name seed $seed"
      if grep -q "^UNIT PASS" "$log"; then
        echo "pass verilator $name seed $seed"
      else
        tail -20 "$log"
        fail "verilator $name seed $seed"
      fi
    done
  else
    tail -20 "$OUT/build_$name.log"
    fail "verilator build $name"
  fi
  for seed in $SEEDS; do
    log=$OUT/sim_${name}_$seed.log
    tools/sim_unit.sh "${name}_tb" "$seed" - -DFUNCTIONAL "${files[@]}" "tb/unit/${name}_tb.sv" \
      "${KIT_MODELS[@]}" > "$log" 2>&1 || fail "simulator $name seed $seed"
    if grep -q "^UNIT PASS" "$log"; then
      echo "pass simulator $name seed $seed"
    else
      tail -20 "$log"
      fail "simulator $name seed $seed"
    fi
  done
done

# ----------------------------------------------------------------------------
# Estimator
# ----------------------------------------------------------------------------

ESTIMATOR=(
  rtl/axm_pkg.sv
  rtl/axm_tables_pkg.sv
  rtl/vectoring_unit.sv
  rtl/serial_divider.sv
  rtl/serial_sqrt.sv
  rtl/decibel_unit.sv
  rtl/clock_gate.sv
  rtl/param_fifo.sv
  rtl/sine_cosine_table.sv
  rtl/pilot_correlator.sv
  rtl/symbol_accumulator.sv
  rtl/uw_derotator.sv
  rtl/angle_snr_stage.sv
  rtl/radius_scale_stage.sv
  rtl/estimator.sv
)

if [ $# -eq 0 ] || [[ " $* " == *" estimator "* ]]; then
  if ! verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET --timescale 1ns/1ps \
       -DFUNCTIONAL tb/unit/lint.vlt "${ESTIMATOR[@]}" "${KIT_MODELS[@]}" \
       --top-module estimator > "$OUT/lint_estimator.log" 2>&1; then
    cat "$OUT/lint_estimator.log"
    fail "lint estimator"
  fi
  dir=$OUT/estimator
  rm -rf "$dir"
  if verilator --binary --timing -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style --timescale 1ns/1ps \
       -DFUNCTIONAL -j "$THREADS" --build-jobs "$THREADS" --top-module estimator_tb --Mdir "$dir" \
       -o estimator_tb "${ESTIMATOR[@]}" tb/unit/estimator_tb.sv "${KIT_MODELS[@]}" \
       > "$OUT/build_estimator.log" 2>&1; then
    for seed in $SEEDS; do
      log=$OUT/verilator_estimator_$seed.log
      "$dir/estimator_tb" +verilator+seed+$seed > "$log" 2>&1 || fail "verilator estimator seed $seed"
      if grep -q "^UNIT PASS" "$log"; then
        echo "pass verilator estimator seed $seed"
      else
        tail -20 "$log"
        fail "verilator estimator seed $seed"
      fi
    done
  else
    tail -20 "$OUT/build_estimator.log"
    fail "verilator build estimator"
  fi
  for seed in $SEEDS; do
    log=$OUT/sim_estimator_$seed.log
    tools/sim_unit.sh estimator_tb "$seed" - -DFUNCTIONAL "${ESTIMATOR[@]}" tb/unit/estimator_tb.sv \
      "${KIT_MODELS[@]}" > "$log" 2>&1 || fail "simulator estimator seed $seed"
    if grep -q "^UNIT PASS" "$log"; then
      echo "pass simulator estimator seed $seed"
    else
      tail -20 "$log"
      fail "simulator estimator seed $seed"
    fi
  done
fi

# ----------------------------------------------------------------------------
# Burst writer, burst buffer, context and rate control
# ----------------------------------------------------------------------------

front_end_files() {
  case $1 in
    burst_writer) echo rtl/axm_pkg.sv rtl/burst_writer.sv ;;
    burst_buffer) echo rtl/sram_sp_512x32.sv rtl/clock_gate.sv rtl/burst_buffer.sv ;;
    context_ctrl) echo rtl/axm_pkg.sv rtl/sram_sp_512x64.sv rtl/context_ctrl.sv ;;
    rate_ctrl)    echo rtl/axm_pkg.sv rtl/clock_gate.sv rtl/rate_ctrl.sv ;;
  esac
}

for name in burst_writer burst_buffer context_ctrl rate_ctrl; do
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  read -r -a files <<< "$(front_end_files "$name")"
  if ! verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-UNUSEDPARAM --timescale 1ns/1ps -DFUNCTIONAL \
       tb/unit/lint.vlt "${files[@]}" "${KIT_MODELS[@]}" --top-module "$name" \
       > "$OUT/lint_$name.log" 2>&1; then
    cat "$OUT/lint_$name.log"
    fail "lint $name"
  fi
  dir=$OUT/$name
  rm -rf "$dir"
  if verilator --binary --timing -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
       --timescale 1ns/1ps -DFUNCTIONAL -j "$THREADS" --build-jobs "$THREADS" \
       --top-module "${name}_tb" --Mdir "$dir" -o "${name}_tb" \
       "${files[@]}" "tb/unit/${name}_tb.sv" "${KIT_MODELS[@]}" > "$OUT/build_$name.log" 2>&1; then
    for seed in $SEEDS; do
      log=$OUT/verilator_${name}_$seed.log
      "$dir/${name}_tb" +verilator+seed+$seed 2>&1 | head -c 1000000 > "$log"
      if [ "${PIPESTATUS[0]}" -ne 0 ]; then
        fail "verilator $name seed $seed"
      fi
      if grep -q "^UNIT PASS" "$log"; then
        echo "pass verilator $name seed $seed"
      else
        tail -20 "$log"
        fail "verilator $name seed $seed"
      fi
    done
  else
    tail -20 "$OUT/build_$name.log"
    fail "verilator build $name"
  fi
  for seed in $SEEDS; do
    log=$OUT/sim_${name}_$seed.log
    tools/sim_unit.sh "${name}_tb" "$seed" - -DFUNCTIONAL "${files[@]}" "tb/unit/${name}_tb.sv" \
      "${KIT_MODELS[@]}" 2>&1 | head -c 1000000 > "$log"
    if [ "${PIPESTATUS[0]}" -ne 0 ]; then
      fail "simulator $name seed $seed"
    fi
    if grep -q "^UNIT PASS" "$log"; then
      echo "pass simulator $name seed $seed"
    else
      tail -20 "$log"
      fail "simulator $name seed $seed"
    fi
  done
done

if [ "$failures" -ne 0 ]; then
  echo "$failures failure(s)"
  exit 1
fi
echo "all unit tests passed"
