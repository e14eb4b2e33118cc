#!/bin/sh
# ---------------------------------------------------------------------------
# mult_run.sh : idft_mult behavioural, primitive and synthesized
# ---------------------------------------------------------------------------
# MODEL selects another MULT18X18D model file
cd "$(dirname "$0")/../.."
out=build/mult
model=${MODEL:-sim/ecp5/mult18x18d.v}
mkdir -p "$out"
passed=0
failed=0

for tool in iverilog vvp yosys; do
    command -v $tool > /dev/null || { echo "mult_run: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

run() {
    name=$1
    shift
    if ! iverilog -g2005 -o "$out/$name.vvp" tb/unit/mult_tb.v "$@" \
            > "$out/$name.build.log" 2>&1; then
        failed=$((failed + 1))
        echo "FAIL $name: build, see $out/$name.build.log"
        return
    fi
    vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
    result=$(tail -n 3 "$out/$name.log" | grep -E '^[0-9]+ passed, [0-9]+ failed$')
    case "$result" in
        *" passed, 0 failed")
            passed=$((passed + 1))
            echo "PASS $name: $result" ;;
        *)
            failed=$((failed + 1))
            echo "FAIL $name: ${result:-no result line}"
            grep -m 3 -E '^(FAIL|ERROR)' "$out/$name.log" ;;
    esac
}

run behavioural rtl/idft/idft_mult.v
run primitive -DSYNTHESIS rtl/idft/idft_mult.v "$model"

# Synthesis must keep every register inside the multiplier
if yosys -q -l "$out/yosys.log" -p "
        read_verilog -DSYNTHESIS rtl/idft/idft_mult.v
        synth_ecp5 -top idft_mult
        select -assert-count 1 t:MULT18X18D
        select -assert-none t:TRELLIS_FF
        write_verilog -noattr $out/idft_mult_syn.v
    " > /dev/null 2>&1; then
    run netlist "$out/idft_mult_syn.v" "$model"
else
    failed=$((failed + 1))
    echo "FAIL netlist: synthesis left fabric registers or no MULT18X18D, see $out/yosys.log"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
