#!/usr/bin/env bash
# Engine unit tests

set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/engine
out=$root/build/engine/tests
lib_dir=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
failures=0

rtl=""
for name in beam_engine shot_ctrl delay_line delay_tracker lane_sched interp_lane coef_rom beam_sum \
            sram_2p_512x32 sync_2ff clock_gate; do
    rtl="$rtl $root/rtl/$name.v"
done
models="$lib_dir/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $lib_dir/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
        $lib_dir/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $lib_dir/sg13g2_stdcell/verilog/sg13g2_udp.v"

fail() {
    echo "FAIL: $*"
    failures=$((failures + 1))
}

# Run a command that must end with a PASS line
expect_pass() {
    local log=$1
    shift
    "$@" > "$log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && grep -q "^PASS" "$log" && ! grep -q "^FAIL" "$log"; then
        echo "  $(grep -E '^(PASS|FIGURE)' "$log" | tr '\n' ' ')"
    else
        fail "$(basename "$log" .log), see $log"
    fi
}

# Run a command that must fail on a bad input
expect_fail() {
    local log=$1
    shift
    "$@" > "$log" 2>&1
    if grep -q "^FAIL" "$log" && ! grep -q "^PASS" "$log"; then
        echo "  failed as it must: $(grep -m1 '^FAIL' "$log")"
    else
        fail "$(basename "$log" .log) did not catch the bad input, see $log"
    fi
}

for tool in python3 iverilog vvp verilator yosys; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in $models; do
    [ -f "$file" ] || fail "$file missing"
done
[ $failures -eq 0 ] || exit 1
mkdir -p "$out"

echo "coefficient table"
expect_pass "$out/coef.log" python3 "$here/gen_coef.py"
sed 's/10'"'"'sd207/10'"'"'sd208/' "$root/rtl/coef_rom.v" > "$out/coef_rom_bad.v"
expect_fail "$out/coef_bad.log" python3 "$here/gen_coef.py" --file "$out/coef_rom_bad.v"

echo "reading the RTL with Verilator and Yosys"
for taps in 2 3 4 5 6; do
    verilator --lint-only -Wall -Wno-fatal -DFUNCTIONAL -GTAPS=$taps --top-module beam_engine \
        $rtl $models > "$out/lint_$taps.log" 2>&1
    grep -q "^%Error" "$out/lint_$taps.log" && fail "Verilator, TAPS=$taps, see $out/lint_$taps.log"
    yosys -q -l "$out/slang_$taps.log" -p "
        read_liberty -lib $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        read_liberty -lib $lib_dir/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
        read_slang $rtl --top beam_engine -G TAPS=$taps
        hierarchy -check -top beam_engine" > /dev/null 2>&1 || fail "read_slang, TAPS=$taps, see $out/slang_$taps.log"
    echo "  TAPS=$taps read"
done

echo "engine benches with Icarus"
for taps in 2 3 4 5 6; do
    iverilog -g2012 -DFUNCTIONAL -P engine_tb.TAPS=$taps -s engine_tb -o "$out/engine_$taps.vvp" \
        "$here/engine_tb.v" $rtl $models > "$out/build_$taps.log" 2>&1
    if [ ! -f "$out/engine_$taps.vvp" ] || grep -q -i "error" "$out/build_$taps.log"; then
        fail "Icarus build, TAPS=$taps, see $out/build_$taps.log"
        continue
    fi
    for test in shots throughput held start reset bist; do
        echo " TAPS=$taps $test"
        expect_pass "$out/${test}_$taps.log" vvp -n "$out/engine_$taps.vvp" +test=$test
    done
done

echo "held write with the write pointer advanced at arrival"
expect_fail "$out/held_early.log" vvp -n "$out/engine_6.vvp" +test=held +early_pointer

echo "ready one cycle late at the scheduler"
expect_fail "$out/held_ready_late.log" vvp -n "$out/engine_3.vvp" +test=held +ready_delay=1

echo "trackers without the hold of ready after the start"
expect_fail "$out/start_no_hold.log" vvp -n "$out/engine_3.vvp" +test=start +no_start_hold

echo "engine bench with Verilator, TAPS=3"
rm -rf "$out/verilator"
if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL -GTAPS=3 \
        --top-module engine_tb --Mdir "$out/verilator" -o engine_tb \
        "$here/engine_tb.v" $rtl $models > "$out/verilator_build.log" 2>&1; then
    for test in shots held start; do
        echo " TAPS=3 $test"
        expect_pass "$out/verilator_$test.log" "$out/verilator/engine_tb" +test=$test
    done
else
    fail "Verilator build, see $out/verilator_build.log"
fi

if [ $failures -ne 0 ]; then
    echo "FAIL: $failures checks failed"
    exit 1
fi
echo "PASS: all engine unit tests"
