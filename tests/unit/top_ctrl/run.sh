#!/bin/sh
# usage: [SIMULATOR=verilator] tests/unit/top_ctrl/run.sh [BUILD_DIR], from the repository root
set -e

build=${1:-build/unit/top_ctrl}
simulator=${SIMULATOR:-icarus}
bench=tests/unit/top_ctrl
mkdir -p "$build"

commit_files="rtl/top/mhv_commit_closer.sv rtl/top/mhv_rob_ram.sv rtl/top/mhv_commit.sv sim/macros/fakeregfile_64x64.sv"
regs_files="rtl/common/mhv_sync.sv rtl/common/mhv_reset_sync.sv rtl/top/mhv_regs_counter.sv rtl/top/mhv_regs_ahb.sv
  rtl/top/mhv_regs_core.sv rtl/top/mhv_regs.sv"

compile() {
  local name=$1
  local top=$2
  shift 2
  if [ "$simulator" = verilator ]; then
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 --top-module "$top" \
      -Mdir "$build/$name" "$@" > "$build/$name.compile.log" 2>&1 ||
      { tail -n 20 "$build/$name.compile.log"; exit 1; }
  else
    iverilog -g2012 -o "$build/$name.vvp" "$@" > "$build/$name.compile.log" 2>&1 ||
      { tail -n 20 "$build/$name.compile.log"; exit 1; }
  fi
}

simulate() {
  local name=$1
  local top=$2
  shift 2
  if [ "$simulator" = verilator ]; then
    "$build/$name/V$top" "$@"
  else
    vvp -n "$build/$name.vvp" "$@"
  fi
}

# a copy of one file with a fault put in by sed, one expression after another, each of which must change the file
broken() {
  local file=$1
  shift
  local copy="$build/broken/$(basename "$file")"
  mkdir -p "$build/broken"
  cp "$file" "$copy"
  for pattern in "$@"; do
    sed "$pattern" "$copy" > "$copy.next"
    if cmp -s "$copy" "$copy.next"; then
      echo "fault pattern matched nothing in $file: $pattern" >&2
      exit 1
    fi
    mv "$copy.next" "$copy"
  done
  echo "$copy"
}

failures=0

# clean runs
compile commit commit_tb $bench/commit_tb.sv $commit_files
compile regs regs_tb $bench/regs_tb.sv $regs_files
for seed in 1 2 3; do
  for run in commit:main regs:main regs:short_fabric_reset; do
    name=${run%%:*}
    test=${run#*:}
    log="$build/$name.$test.$seed.log"
    if simulate $name ${name}_tb +seed=$seed +test=$test > "$log" 2>&1 && grep -q "^TEST PASS" "$log"; then
      echo "pass  $name $test seed $seed: $(grep "^$name:" "$log" | head -n 1)"
    else
      echo "FAIL  $name $test seed $seed: $(grep -m1 "^ERROR\|^TEST FAIL" "$log") (see $log)"
      failures=$((failures + 1))
    fi
  done
done

# deliberate faults
run_fault() {
  local label=$1
  local name=$2
  local original=$3
  local copy
  local files
  shift 3
  if ! copy=$(broken "$original" "$@"); then
    echo "FAIL  fault $label could not be put in"
    failures=$((failures + 1))
    return
  fi
  case $name in
    commit) files=$commit_files ;;
    *) files=$regs_files ;;
  esac
  files=$(echo "$files" | sed "s#$original#$copy#")
  compile fault ${name}_tb "$bench/${name}_tb.sv" $files
  simulate fault ${name}_tb +seed=1 +test=main > "$build/fault.$label.log" 2>&1 || true
  if grep -q "^TEST PASS" "$build/fault.$label.log"; then
    echo "FAIL  fault $label passed the $name bench"
    failures=$((failures + 1))
  elif grep -q "^TEST FAIL" "$build/fault.$label.log"; then
    echo "pass  fault $label caught: $(grep -m1 "^ERROR\|^TEST FAIL" "$build/fault.$label.log")"
  else
    echo "FAIL  fault $label did not run (see $build/fault.$label.log)"
    failures=$((failures + 1))
  fi
  rm -rf "$build/fault" "$build/fault.vvp"
}

file=rtl/top/mhv_commit.sv
run_fault no_forward commit $file 's/assign forward = forward_valid_q .*/assign forward = 1'"'"'b0;/'
run_fault ready_ignored commit $file 's/end else if (res_ready | !res_valid_q) begin/end else begin/'

file=rtl/top/mhv_commit_closer.sv
run_fault signed_zero commit $file 's/assign t_equal = both_zero | (new_t == old_t);/assign t_equal = new_t == old_t;/'
run_fault zero_sign_tie commit $file 's/assign sign_less = !new_t\[31\] \& old_t\[31\];/assign sign_less = 1'"'"'b0;/'
run_fault no_uv_tie commit $file 's/assign words_equal = ids_equal \& sign_equal;/assign words_equal = 1'"'"'b0;/'

# no_responder: an access taken in the synchronized fabric reset ends without ERROR
# held_address: the held_q flag of the earlier slave comes back, so an address phase that waited through the fabric
# reset is judged as taken in it
file=rtl/top/mhv_regs_ahb.sv
run_fault no_responder regs $file 's/      hresp_q <= take | reset_error_q;/      hresp_q <= 1'"'"'b0;/'
run_fault held_address regs $file \
  's/^  assign take = hsel \& hready \& htrans\[1\];/  logic held_q;\n\n  always_ff @(posedge hclk) begin\n    held_q <= hsel \& htrans[1] \& !hready \& (!hrst_n | held_q);\n  end\n\n&/' \
  's/^      if (take) begin$/      if (take \& !held_q) begin/' \
  's/^    end else if (take) begin$/    end else if (take \& held_q) begin\n      hreadyout_q <= 1'"'"'b0;\n      hresp_q <= 1'"'"'b1;\n&/'
run_fault core_reset_okay regs $file 's/assign refuse = pending_q \& !req_q \& (!legal | !core_up_sync);/assign refuse = pending_q \& !req_q \& !legal;/'

file=rtl/top/mhv_regs_core.sv
run_fault not_armed regs $file 's/assign perform = req_sync \& armed_q \& !ack_q;/assign perform = req_sync \& !ack_q;/'

if [ $failures -ne 0 ]; then
  echo "top_ctrl: $failures failures"
  exit 1
fi
echo "top_ctrl: all runs passed and every fault was caught"
