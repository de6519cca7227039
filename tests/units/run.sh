#!/bin/bash
# ============================================================================
# run.sh  Unit benches in Verilator
# ============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/units}
THREADS=${THREADS:-2}
SEEDS=${SEEDS:-8}
ONLY=${*:-wrappers tile_queue front throughput csr mbist link_queue slice_alias evict_table}

mkdir -p "$BUILD"
BUILD=$(cd "$BUILD" && pwd)
passed=0
failed=0
missed=""

# ============================================================================
# Build and run steps
# ============================================================================

# compile NAME TOP FILES.. ; extra Verilator options in $DEFINES. The macro
# models report their clock edges to the top-level bench's package, so it is
# read first.
compile() {
  local name=$1 top=$2
  shift 2
  rm -rf "$BUILD/$name"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module "$top" ${DEFINES:-} -Mdir "$BUILD/$name" -j "$THREADS" "$ROOT/tb/ppf_tb_pkg.sv" "$@" \
      > "$BUILD/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see $BUILD/$name.build.log"
    failed=$((failed + 1))
    missed="$missed $name"
    return 1
  fi
}

# run NAME LABEL PLUSARGS.. ; the bench's last verdict line decides
run() {
  local name=$1 label=$2
  shift 2
  local log="$BUILD/$label.log"
  (cd "$BUILD" && timeout 1200 "$BUILD/$name/V$(basename "$(ls "$BUILD/$name"/V*.mk | head -1)" .mk | sed 's/^V//')" "$@") > "$log" 2>&1
  grep -h "^FIGURE" "$log" | sed "s/^/$label: /"
  if grep -qE "^ *1 passed, 0 failed" "$log"; then
    echo "pass $label"
    passed=$((passed + 1))
  else
    echo "FAIL $label, see $log"
    failed=$((failed + 1))
    missed="$missed $label"
  fi
}

# Macro models that can flip one read bit, for the fault runs. This runs in
# a command substitution, so its caller counts a failure.
fault_models() {
  local dir="$BUILD/fault_models"
  mkdir -p "$dir"
  for model in fakeram7_256x256:256 fakeram_256x128:128; do
    local name=${model%%:*} width=${model##*:}
    sed -e "s/^  logic \[$((width - 1)):0\] mem \[256\];/&\n  int stuck_bit = -1;/" \
        -e "s/^\( *\)rd_out <= mem\[addr_in\]\(.*\);$/\1rd_out <= (mem[addr_in]\2) ^ ((stuck_bit >= 0) ? (${width}'d1 << stuck_bit) : ${width}'d0);/" \
        "$ROOT/tb/macros/$name.sv" > "$dir/$name.sv"
  done
  for name in fakeregfile_64x64 fakeregfile_128x64; do
    sed -e "s/^  logic \[63:0\] mem \[\(.*\)\];/&\n  int stuck_bit = -1;/" \
        -e "s/^\( *\)rdata_out <= mem\[raddr_in\]\(.*\);$/\1rdata_out <= (mem[raddr_in]\2) ^ ((stuck_bit >= 0) ? (64'd1 << stuck_bit) : 64'd0);/" \
        "$ROOT/tb/macros/$name.sv" > "$dir/$name.sv"
  done
  if [ "$(grep -l stuck_bit "$dir"/*.sv | wc -l)" != 4 ] || [ "$(grep -c "stuck_bit)" "$dir"/*.sv | grep -c ':1$')" != 4 ]; then
    echo "FAIL fault models: a model no longer matches the edit" >&2
    return 1
  fi
  echo "$dir"
}

RTL=$ROOT/rtl
CELL=$ROOT/tb/cells/ICGx2_ASAP7_75t_L.v
MACROS=$ROOT/tb/macros
UNITS=$ROOT/tests/units

# ============================================================================
# Benches
# ============================================================================

for bench in $ONLY; do
  case $bench in

    wrappers)
      if ! FAULTS=$(fault_models); then
        failed=$((failed + 1))
        missed="$missed $bench"
        continue
      fi
      for pair in "ppf_sram_256x256 256 fakeram7_256x256 ppf_rf_64x64 64 fakeregfile_64x64" \
                  "ppf_sram_256x128 128 fakeram_256x128 ppf_rf_128x64 128 fakeregfile_128x64"; do
        set -- $pair
        DEFINES="-DSRAM=$1 -DSRAM_WIDTH=$2 -DRF=$4 -DRF_DEPTH=$5"
        compile "wrappers_$1" ppf_unit_tb_wrappers $CELL "$MACROS/$3.sv" "$MACROS/$6.sv" \
          "$RTL/ppf_clock_gate.sv" "$RTL/$1.sv" "$RTL/$4.sv" "$UNITS/ppf_unit_tb_wrappers.sv" \
          && run "wrappers_$1" "wrappers_$1"
        DEFINES="$DEFINES -DFAULT"
        compile "wrappers_$1_fault" ppf_unit_tb_wrappers $CELL "$FAULTS/$3.sv" "$FAULTS/$6.sv" \
          "$RTL/ppf_clock_gate.sv" "$RTL/$1.sv" "$RTL/$4.sv" "$UNITS/ppf_unit_tb_wrappers.sv" \
          && run "wrappers_$1_fault" "wrappers_$1_fault"
        DEFINES=""
      done
      ;;

    tile_queue)
      compile tile_queue ppf_unit_tb_tile_queue "$RTL/ppf_tile_queue.sv" "$UNITS/ppf_unit_tb_tile_queue.sv" \
        && run tile_queue tile_queue
      ;;

    front|throughput)
      if [ ! -d "$BUILD/front" ] || [ "${front_built:-0}" = 0 ]; then
        compile front ppf_unit_tb_front "$RTL/ppf_tile_queue.sv" "$RTL/ppf_list_reader.sv" \
          "$RTL/ppf_read_master.sv" "$UNITS/ppf_unit_tb_front.sv" || continue
        front_built=1
      fi
      if [ "$bench" = front ]; then
        for seed in $(seq 1 "$SEEDS"); do
          run front "front_seed$seed" +seed=$seed
        done
        run front front_slow_l2 +seed=11 +lat_min=50 +lat_max=200 +le_ready_pct=70 +tiles=150
        run front front_no_errors +seed=12 +error_on=0 +fetch_pct=60 +resets=8
        run front front_stray +seed=13 +stray_pct=20 +tiles=100
      else
        for latency in 50 100 150 200; do
          run front "throughput_$latency" +seed=3 +throughput=1 +lat_min=$latency +lat_max=$latency \
            +fetch_pct=0 +error_on=0 +resets=0 +tiles=120 +max_count=256 +rvalid_pct=100 +arready_pct=100
        done
      fi
      ;;

    csr)
      compile csr ppf_unit_tb_csr "$RTL/ppf_csr.sv" "$UNITS/ppf_unit_tb_csr.sv" && run csr csr
      ;;

    mbist)
      if ! FAULTS=$(fault_models); then
        failed=$((failed + 1))
        missed="$missed $bench"
        continue
      fi
      compile mbist ppf_unit_tb_mbist $CELL "$FAULTS"/*.sv "$RTL/ppf_clock_gate.sv" \
        "$RTL/ppf_sram_256x256.sv" "$RTL/ppf_sram_256x128.sv" "$RTL/ppf_rf_64x64.sv" \
        "$RTL/ppf_rf_128x64.sv" "$RTL/ppf_mbist.sv" "$UNITS/ppf_unit_tb_mbist.sv" \
        && run mbist mbist
      ;;

    link_queue)
      compile link_queue ppf_unit_tb_link_queue "$RTL/ppf_link_queue.sv" "$UNITS/ppf_unit_tb_link_queue.sv" \
        || continue
      for seed in $(seq 1 "$SEEDS"); do
        run link_queue "link_queue_seed$seed" +seed=$seed
      done
      ;;

    slice_alias)
      compile slice_alias ppf_unit_tb_slice_alias $CELL "$MACROS/fakeregfile_64x64.sv" "$MACROS/fakeram7_256x256.sv" \
        "$RTL/ppf_clock_gate.sv" "$RTL/ppf_rf_64x64.sv" "$RTL/ppf_sram_256x256.sv" "$RTL/ppf_dir_slice.sv" \
        "$UNITS/ppf_unit_tb_slice_alias.sv" && run slice_alias slice_alias
      ;;

    evict_table)
      for banks in 3 6; do
        DEFINES="-DBANKS=$banks"
        compile "evict_table_$banks" ppf_unit_tb_evict_table "$RTL/ppf_evict_table.sv" \
          "$UNITS/ppf_unit_tb_evict_table.sv" || continue
        for seed in $(seq 1 "$SEEDS"); do
          run "evict_table_$banks" "evict_table_${banks}_seed$seed" +seed=$seed
        done
      done
      DEFINES=""
      ;;

    *)
      echo "FAIL unknown bench $bench"
      failed=$((failed + 1))
      missed="$missed $bench"
      ;;
  esac
done

# ============================================================================
# Verdict
# ============================================================================

[ -n "$missed" ] && echo "missed:$missed"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
