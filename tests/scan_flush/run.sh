#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."
work=build/scanflush
liberty=build/platform/asap7_m7/lib/NLDM

# cell models
# Only the logic of the cells matters here, so the TT libraries stand for every corner. Yosys turns
# the flops and latches into models, and netlist_cells.py writes the logic cells that a netlist uses.
libraries=()
cell_models() {
  local script=""
  local files

  mkdir -p "$work/cells"
  for flavour in RVT LVT SLVT; do
    for group in SEQ AO INVBUF OA SIMPLE; do
      files=("$liberty"/asap7sc7p5t_"${group}_${flavour}"_TT_nldm_*.lib*)
      if [ ! -f "${files[0]}" ]; then
        echo "SCAN-FLUSH FAIL: no $group $flavour Liberty file in $liberty, the platform is not built"
        return 1
      fi
      if [ "$group" = SEQ ]; then
        script+="read_liberty -ignore_miss_func ${files[0]}; "
      else
        libraries+=("${files[0]}")
      fi
    done
  done

  if ! yosys -q -p "${script}write_verilog -noattr $work/cells/sequential.v" > "$work/cells/yosys.log" 2>&1; then
    tail -5 "$work/cells/yosys.log"
    echo "SCAN-FLUSH FAIL: Yosys did not write the flop models, see $work/cells/yosys.log"
    return 1
  fi
}

# The selftest runs on the netlist that was checked just before, so a build from the same inputs is kept.
build_key() {
  cat "$1" "$work/cells/sequential.v" "${libraries[@]}" tests/models/*.sv tests/scan_flush/*.sv \
    tests/scan_flush/*.py tests/scan_flush/run.sh | sha256sum
}

is_built() {
  [ -x "$1/obj/scan_flush" ] && [ "$(cat "$1/build.sha256" 2>/dev/null)" = "$(build_key "$2")" ]
}

# The netlist is flat and large, so Verilator skips its DFG pass and the C++ is compiled without
# optimisation. That takes the build from about seven minutes to two, and the flush runs in seconds
# either way.
build() {
  local netlist=$1
  local folder=$2
  local jobs=$3
  local scan_flops
  local code=0

  rm -rf "$folder"
  mkdir -p "$folder"
  if ! scan_flops=$(python3 tests/scan_flush/netlist_cells.py "$netlist" "$folder/cells.v" \
      --liberty "${libraries[@]}" --models "$work/cells/sequential.v" tests/models/*.sv); then
    echo "SCAN-FLUSH FAIL: $scan_flops"
    return 1
  fi
  if [ "$scan_flops" -eq 0 ]; then
    echo "SCAN-FLUSH FAIL: the netlist has no scan flops"
    return 1
  fi

  timeout 900 verilator --binary --timing -j "$jobs" -fno-dfg -Wno-fatal -Wno-lint -Wno-style \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module scan_flush_tb -GSCAN_FLOPS="$scan_flops" --Mdir "$folder/obj" -o scan_flush \
      "$work/cells/sequential.v" "$folder/cells.v" tests/models/*.sv "$netlist" \
      tests/scan_flush/scan_flush_tb.sv > "$folder/build.log" 2>&1 || code=$?
  if [ "$code" -eq 124 ]; then
    echo "SCAN-FLUSH FAIL: the Verilator build timed out after 900 s"
    return 1
  fi
  if [ "$code" -ne 0 ]; then
    grep '^%Error' "$folder/build.log" | head -10 || true
    echo "SCAN-FLUSH FAIL: Verilator did not build the netlist, see $folder/build.log"
    return 1
  fi

  echo "$scan_flops" > "$folder/scan_flops"
  build_key "$netlist" > "$folder/build.sha256"
}

# Verilator has no unknown value, so every register starts from a random one instead. A chain that
# passes on a value from outside the shift path then fails the comparison.
flush() {
  local folder=$1
  local verdict
  local code=0

  timeout 120 "$folder/obj/scan_flush" +verilator+rand+reset+2 +verilator+seed+11 \
    > "$folder/simulation.log" 2>&1 || code=$?
  grep '^SCAN-FLUSH chain' "$folder/simulation.log" || true
  verdict=$(grep -E '^SCAN-FLUSH (PASS|FAIL)' "$folder/simulation.log" | tail -1 || true)

  if [ "$code" -eq 124 ]; then
    verdict="SCAN-FLUSH FAIL: the simulation timed out after 120 s"
  elif [ "$code" -eq 0 ] && [ "$verdict" = "SCAN-FLUSH PASS" ] &&
      [ "$(grep -c '^SCAN-FLUSH chain [0-7] length [0-9]* PASS' "$folder/simulation.log")" -eq 8 ]; then
    echo "SCAN-FLUSH scan flops $(cat "$folder/scan_flops")"
    echo "$verdict"
    return 0
  fi
  echo "${verdict:-SCAN-FLUSH FAIL: the simulation ended without a verdict (exit $code)}"
  return 1
}

check() {
  local netlist=$1
  local folder=$2
  local jobs=$3

  if [ ! -f "$netlist" ]; then
    echo "SCAN-FLUSH FAIL: netlist $netlist not found"
    return 1
  fi
  if ! is_built "$folder" "$netlist"; then
    build "$netlist" "$folder" "$jobs" || return 1
  fi
  flush "$folder"
}

chain_length() {
  sed -n "s/^SCAN-FLUSH chain $2 length \([0-9]*\) .*/\1/p" "$1"
}

# Chain 3 loses one flop in its middle, which only its measured length can show, and the middle flop
# of chain 5 takes its SI from its own D net.
selftest() {
  local netlist=$1
  local folder=$work/selftest
  local jobs=2
  local good_code=0
  local broken_code=0
  local good_pid
  local broken_pid
  local good_length

  rm -rf "$folder"
  mkdir -p "$folder"
  if [ ! -f "$netlist" ]; then
    echo "SCAN-FLUSH SELFTEST FAIL: netlist $netlist not found"
    return 1
  fi
  if ! python3 tests/scan_flush/break_chain.py "$netlist" "$folder/broken.v" 3 5 > "$folder/break.log"; then
    cat "$folder/break.log"
    echo "SCAN-FLUSH SELFTEST FAIL: the chains could not be broken"
    return 1
  fi
  cat "$folder/break.log"

  if is_built "$work/check" "$netlist"; then
    jobs=4
  fi
  check "$netlist" "$work/check" "$jobs" > "$folder/good.log" &
  good_pid=$!
  check "$folder/broken.v" "$folder/broken" "$jobs" > "$folder/broken.log" &
  broken_pid=$!
  wait "$good_pid" || good_code=$?
  wait "$broken_pid" || broken_code=$?

  sed 's/^/good: /' "$folder/good.log"
  sed 's/^/broken: /' "$folder/broken.log"
  if [ "$good_code" -ne 0 ]; then
    echo "SCAN-FLUSH SELFTEST FAIL: the flush failed on the netlist as it is"
    return 1
  fi
  if [ "$broken_code" -eq 0 ]; then
    echo "SCAN-FLUSH SELFTEST FAIL: the flush passed on the broken netlist"
    return 1
  fi
  if ! grep -q '^SCAN-FLUSH chain 5 length none FAIL' "$folder/broken.log"; then
    echo "SCAN-FLUSH SELFTEST FAIL: chain 5 still reproduced scan_in"
    return 1
  fi
  good_length=$(chain_length "$folder/good.log" 3)
  if [ "$(chain_length "$folder/broken.log" 3)" != "$((good_length - 1))" ]; then
    echo "SCAN-FLUSH SELFTEST FAIL: chain 3 was not found one flop shorter than $good_length"
    return 1
  fi
  echo "SCAN-FLUSH SELFTEST PASS: the flush fails on a flop left out of chain 3 and on a foreign net in chain 5"
}

case "$#:${1:-}" in
  2:selftest)
    cell_models
    selftest "$2"
    ;;
  1:*)
    cell_models
    check "$1" "$work/check" 4
    ;;
  *)
    echo "usage: $0 [selftest] NETLIST"
    exit 2
    ;;
esac
