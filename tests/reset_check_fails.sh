#!/usr/bin/env bash
# The testbench's reset checks against reset synchronizers that enter reset late
#
# The mutant takes the reset through the two synchronizer flops as data, as
# if they had lost their asynchronous clear, so each domain enters reset two
# clock edges after its reset input falls. The testbench judges the ready and
# valid outputs from the second edge at reset level, so the resets, mid-burst
# core reset and ring runs must each fail on it with the reset check's message.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=build/reset_check_fails
rm -rf "$out"
mkdir -p "$out/src"
cp -r rtl tb "$out/src"/
ln -s "$root/tests" "$out/src/tests"

# the synchronizer's flops without their asynchronous clear
cat > "$out/src/rtl/reset_sync.v" <<'EOF'
// Reset synchronizer, mutant: the reset passes through the flops as data
module reset_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire test_mode,
    output wire rst_n_out
);
    reg stage1 = 1'b1;
    reg stage2 = 1'b1;
    always @(posedge clk) begin
        stage1 <= arst_n;
        stage2 <= stage1;
    end
    assign rst_n_out = test_mode ? arst_n : stage2;
endmodule
EOF

echo "test: building the testbench on the mutant"
make --no-print-directory -C "$out/src" -f tb/bench.mk build BENCH_DIR=build/bench > "$out/build.log" 2>&1 \
    || { tail -n 20 "$out/build.log"; echo "test: FAIL, the testbench did not build on the mutant"; exit 1; }

status=0
for run in "resets:core in reset but" "core_reset_midburst:core in reset but" "ring:ring in reset but ring_out_valid high"; do
    name=${run%%:*}
    message=${run#*:}
    args=$(grep -E "^\+test=$name " tb/runs.txt | head -n 1)
    [ -n "$args" ] || { echo "test: FAIL, no run +test=$name in tb/runs.txt"; status=1; continue; }
    log="$out/$name.log"
    (cd "$out/src" && build/bench/top/obj_dir/bench $args +period_ns=11.764) > "$log" 2>&1
    result=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$result" != "BENCH PASS" ] && grep -q "$message" "$log"; then
        echo "test: $name failed on the mutant as it must: $(grep -m 1 "$message" "$log")"
    else
        echo "test: FAIL, $name on the mutant ended with '$result' and no '$message' line"
        status=1
    fi
done
if [ $status -eq 0 ]; then
    echo "test: PASS, the reset checks failed on the late-reset mutant"
fi
exit $status
