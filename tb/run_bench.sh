#!/usr/bin/env bash
# Top-level testbench runner

set -u

simulator=${1:?usage: run_bench.sh verilator|icarus BUILD_DIR CASES_DIR RTL_DIR [RUN ...]}
build=${2:?build folder}
cases=${3:?cases folder}
rtl=${4:?rtl folder}
shift 4
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
    runs=(workload capacity trigger bist tap config range reset stale stale_edge sticky requests)
fi

period_ns=8.474
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
threads=${BENCH_THREADS:-4}

# Collect sources and the kit's models
sources=("$(dirname "$0")/armyworm_tb.v" "$rtl"/*.v)
sram=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
udp="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
libraries=("$kit/sg13g2_io/verilog/sg13g2_io.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
for file in "${sources[@]}" "${sram[@]}" "$udp" "${libraries[@]}"; do
    if [ ! -f "$file" ]; then
        echo "run_bench: missing $file"
        echo "0 passed, ${#runs[@]} failed"
        exit 1
    fi
done
mkdir -p "$build"

# Build
echo "run_bench: building with $simulator in $build"
case "$simulator" in
    verilator)
        library_args=()
        for file in "${libraries[@]}"; do library_args+=(-v "$file"); done
        # The kit's pad models drive their inout pin, which Verilator flags on a top input
        if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
                -Wno-SPECIFYIGN -Wno-ASSIGNIN -DFUNCTIONAL --top-module armyworm_tb \
                -Mdir "$build/obj" -o armyworm_tb "${sources[@]}" "${sram[@]}" "$udp" \
                "${library_args[@]}" > "$build/build.log" 2>&1; then
            grep -m 20 "%Error" "$build/build.log"
            echo "run_bench: Verilator build failed, see $build/build.log"
            echo "0 passed, ${#runs[@]} failed"
            exit 1
        fi
        command=("$build/obj/armyworm_tb")
        ;;
    icarus)
        library_args=()
        for file in "${libraries[@]}"; do library_args+=(-l "$file"); done
        if ! iverilog -g2012 -DFUNCTIONAL -s armyworm_tb -o "$build/armyworm_tb.vvp" \
                "${sources[@]}" "${sram[@]}" "$udp" "${library_args[@]}" > "$build/build.log" 2>&1; then
            grep -m 20 -i "error" "$build/build.log"
            echo "run_bench: Icarus build failed, see $build/build.log"
            echo "0 passed, ${#runs[@]} failed"
            exit 1
        fi
        command=(vvp -n "$build/armyworm_tb.vvp")
        ;;
    *)
        echo "run_bench: unknown simulator $simulator"
        exit 1
        ;;
esac

# Run each test and keep its last line
passed=0
failed=0
for run in "${runs[@]}"; do
    log="$build/$run.log"
    start=$(date +%s.%N)
    timeout 300 "${command[@]}" "+test=$run" "+cases=$cases" "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    # Skip the simulators' own closing lines
    last=$(grep -v -e '^- ' -e '\$finish called at' -e '^\s*$' "$log" | tail -n 1)
    grep '^FIGURE' "$log" | sed "s/^/  $run: /"
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        passed=$((passed + 1))
        printf "%-10s %6.1f s  %s\n" "$run" "$seconds" "$last"
    else
        failed=$((failed + 1))
        printf "%-10s %6.1f s  %s (exit %d)\n" "$run" "$seconds" "${last:-no output}" "$status"
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
