#!/bin/sh
# ---------------------------------------------------------------------------
# check_the_checks.sh : every testbench check seen to fail on a bad input
# ---------------------------------------------------------------------------
# Each variant damages one expected file, plan or testbench line in a
# scratch copy under build/toptb/plant and must end in a failure.
cd "$(dirname "$0")/../.."
out=build/toptb/plant
obj=build/toptb/obj
rm -rf "$out"
mkdir -p "$out"
python3 tools/top_checks/top_cases.py short > /dev/null || exit 1
base=build/toptb/plans/short

passed=0
failed=0
expect_failure() {
    name=$1
    log=$2
    rc=$3
    pattern=$4
    if [ "$rc" -ne 0 ] && grep -q "$pattern" "$log" && tail -n 20 "$log" | grep -q "^[0-9]* passed, [1-9][0-9]* failed$"; then
        passed=$((passed + 1))
        echo "PASS $name fails as it must: $(grep -m 1 "$pattern" "$log")"
    else
        failed=$((failed + 1))
        echo "FAIL $name was not caught (exit $rc)"
    fi
}

# plan variants on the normal binary
variant() {
    name=$1
    mkdir -p "$out/$name"
    cp "$base"/* "$out/$name/"
    sed -i "s#$base/#$out/$name/#g" "$out/$name/plan.txt"
}

variant report_byte
python3 -c "import sys; l=open('$base/reports.mem').read().split(); l[59]='%02x' % ((int(l[59],16)+1)%256); open('$out/report_byte/reports.mem','w').write('\n'.join(l)+'\n')"
variant reply_byte
python3 -c "l=open('$base/replies.mem').read().split(); l[40]='%02x' % ((int(l[40],16)+1)%256); open('$out/reply_byte/replies.mem','w').write('\n'.join(l)+'\n')"
variant profile_value
python3 -c "l=open('$base/profiles.mem').read().split(); l[500]='%012x' % (int(l[500],16)+1); open('$out/profile_value/profiles.mem','w').write('\n'.join(l)+'\n')"
variant extra_report
python3 -c "
t=open('$base/plan.txt').read().splitlines()
last=[x for x in t if x.startswith('report_frame')][-1].split()
t.insert(t.index(' '.join(last))+1, 'report_frame %d %s %s' % (int(last[1])+1, last[2], last[3]))
open('$out/extra_report/plan.txt','w').write('\n'.join(t)+'\n')"
variant missing_lane
sed -i "s#^folder .*#folder $out/missing_lane/nowhere#" "$out/missing_lane/plan.txt"
variant reply_timeout
python3 -c "
t=open('$base/plan.txt').read().splitlines()
last=[x for x in t if x.startswith('reply_frame')][-1].split()
t.insert(t.index(' '.join(last))+1, 'reply_frame %d %s %s' % (int(last[1])+1, last[2], last[3]))
t.insert(t.index('finish 2000'), 'wait_replies 9 50')
open('$out/reply_timeout/plan.txt','w').write('\n'.join(t)+'\n')"
variant late_commit
sed -i "s#^segment 0#segment 0\nwait_chars 100 200\nexpect_chars_below 100#" "$out/late_commit/plan.txt"

for name in report_byte reply_byte profile_value extra_report missing_lane reply_timeout late_commit; do
    timeout 900 $obj/prach_top_tb +plan=$out/$name/plan.txt +case=$name +verilator+error+limit+1000 > "$out/$name.log" 2>&1 &
done
timeout 60 $obj/prach_top_tb +plan=$out/none/plan.txt +case=missing_plan > "$out/missing_plan.log" 2>&1
expect_failure missing_plan "$out/missing_plan.log" $? "cannot be opened"
wait
for name in report_byte reply_byte profile_value extra_report missing_lane reply_timeout late_commit; do
    rc=1
    grep -q "^case $name: PASS" "$out/$name.log" && rc=0
    case $name in
        report_byte)   pattern="report 0 differs" ;;
        reply_byte)    pattern="reply 0 differs" ;;
        profile_value) pattern="profile sample" ;;
        extra_report)  pattern="3 reports, 4 expected" ;;
        missing_lane)  pattern="missing lane file" ;;
        reply_timeout) pattern="time-out waiting for reply" ;;
        late_commit)   pattern="or more is too late" ;;
    esac
    expect_failure $name "$out/$name.log" $rc "$pattern"
done

# readout and range checks on injected frames: a good readout in two
# splits must pass, a wrong word, a missing last flag, a missing frame and a
# field out of range must fail
python3 tools/top_checks/top_cases.py inject_good inject_split inject_word inject_last \
    inject_missing inject_range > /dev/null || exit 1
for name in good split; do
    timeout 120 $obj/prach_top_tb +plan=build/toptb/plans/inject_$name/plan.txt +case=inject_$name \
        > "$out/inject_$name.log" 2>&1
    if [ $? -eq 0 ] && grep -q "^case inject_$name: PASS" "$out/inject_$name.log"; then
        passed=$((passed + 1))
        echo "PASS inject_$name passes"
    else
        failed=$((failed + 1))
        echo "FAIL inject_$name fails on good frames"
    fi
done
for name in word last missing range; do
    timeout 120 $obj/prach_top_tb +plan=build/toptb/plans/inject_$name/plan.txt +case=inject_$name \
        > "$out/inject_$name.log" 2>&1
    rc=$?
    case $name in
        word)    pattern="wrong words" ;;
        last)    pattern="frame of version 01 slot 3 last 0" ;;
        missing) pattern="expected slot 3 offset 1256" ;;
        range)   pattern="out of range" ;;
    esac
    expect_failure "inject_$name" "$out/inject_$name.log" $rc "$pattern"
done

# testbench variants: a corrupted capture, a wider gap rule, a wrong SFD,
# no oscillator, TX_ER seen in a frame, a longer minimum length, the SRAM
# put to sleep
tb_variant() {
    name=$1
    expression=$2
    mkdir -p "$out/tb_$name"
    sed "$expression" tb/top/prach_top_tb.sv > "$out/tb_$name/prach_top_tb.sv"
    cmp -s tb/top/prach_top_tb.sv "$out/tb_$name/prach_top_tb.sv" && echo "variant $name changed nothing"
    TB="$out/tb_$name/prach_top_tb.sv" tb/top/build_tb.sh "$out/tb_$name/obj" -j 4 \
        > "$out/tb_$name/build.out" 2>&1
}
tb_variant fcs 's/rx_frame\[rx_length\] = {rgmii_txd, rise_nibble};/rx_frame[rx_length] = {rgmii_txd, rise_nibble} ^ (rx_length == 30);/' &
tb_variant gap 's/rx_gap < 12)/rx_gap < 5000)/' &
tb_variant sfd "s/8'hD5 : 8'h55/8'hD4 : 8'h55/" &
tb_variant clock "s/always #10000 osc_50m = ~osc_50m;/initial osc_50m = 1'b0;/" &
tb_variant txer "s/if (rise_ctl ^ rgmii_tx_ctl)/if (rise_ctl \&\& rx_length == 40)/" &
tb_variant length "s/if (rx_length < 72) begin/if (rx_length < 100) begin/" &
tb_variant sram_zz "s/.zz    (sram_zz)/.zz    (1'b1)/" &
wait
for name in fcs gap sfd clock txer length sram_zz; do
    [ -x "$out/tb_$name/obj/prach_top_tb" ] || echo "variant $name did not build"
    timeout 900 "$out/tb_$name/obj/prach_top_tb" +plan=$base/plan.txt +case=tb_$name +verilator+error+limit+1000 > "$out/tb_$name.log" 2>&1 &
done
wait
for name in fcs gap sfd clock txer length sram_zz; do
    rc=1
    grep -q "^case tb_$name: PASS" "$out/tb_$name.log" && rc=0
    case $name in
        fcs)    pattern="bad FCS" ;;
        gap)    pattern="interframe gap" ;;
        sfd)    pattern="bad preamble" ;;
        clock)  pattern="clocks not running" ;;
        txer)   pattern="TX_ER asserted" ;;
        length) pattern="bytes after the SFD" ;;
        sram_zz) pattern="SRAM model flagged" ;;
    esac
    expect_failure "tb_$name" "$out/tb_$name.log" $rc "$pattern"
done

# latency limit and worst-case conditions, then the four-state check
if python3 tests/cases/latency/run_cases.py > "$out/latency.out" 2>&1; then
    passed=$((passed + 1))
    echo "PASS latency_check fails as it must: $(tail -n 1 "$out/latency.out")"
else
    failed=$((failed + 1))
    echo "FAIL latency_check cases, see $out/latency.out"
fi

mkdir -p "$out/xcheck"
sed "/pullup (mdio);/d" tb/top/prach_top_xcheck_tb.v > "$out/xcheck/tb.v"
iverilog -g2012 -Irtl/include -s prach_top_xcheck_tb -o "$out/xcheck/x.vvp" \
    rtl/top/prach_top.v rtl/top/clock_gen.v rtl/cdc/*.v rtl/link/*.v rtl/ctrl/*.v \
    rtl/eth/*.v rtl/core/*.v rtl/sram/*.v rtl/idft/*.v sim/ecp5/*.v "$out/xcheck/tb.v" > "$out/xcheck/build.log" 2>&1
timeout 3600 vvp -n "$out/xcheck/x.vvp" > "$out/xcheck.log" 2>&1
expect_failure xcheck_no_mdio_pullup "$out/xcheck.log" $? "X or Z on outputs"

# one core reset copy released a cycle behind the others
mkdir -p "$out/xcheck_late_copy"
sed "s/eth_core_reset     (.clk(core_clk), .rst_in(core_rst), .rst_d(core_rst)/eth_core_reset     (.clk(core_clk), .rst_in(core_rst), .rst_d(capture_core_rst)/" \
    rtl/top/prach_top.v > "$out/xcheck_late_copy/prach_top.v"
iverilog -g2012 -Irtl/include -s prach_top_xcheck_tb -o "$out/xcheck_late_copy/x.vvp" \
    "$out/xcheck_late_copy/prach_top.v" rtl/top/clock_gen.v rtl/cdc/*.v rtl/link/*.v rtl/ctrl/*.v \
    rtl/eth/*.v rtl/core/*.v rtl/sram/*.v rtl/idft/*.v sim/ecp5/*.v tb/top/prach_top_xcheck_tb.v \
    > "$out/xcheck_late_copy/build.log" 2>&1
timeout 3600 vvp -n "$out/xcheck_late_copy/x.vvp" > "$out/xcheck_late_copy.log" 2>&1
expect_failure xcheck_late_copy "$out/xcheck_late_copy.log" $? "reset copies differ"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
