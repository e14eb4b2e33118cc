#!/bin/sh
# ---------------------------------------------------------------------------
# idft_engine_planted.sh : the testbench must catch each planted fault
# ---------------------------------------------------------------------------
set -eu

cd "$(dirname "$0")/../.."
root=build/idft/planted
rm -rf "$root"
escaped=0

plant() {
    name=$1
    file=$2
    before=$3
    after=$4
    mkdir -p "$root/$name"
    cp rtl/idft/*.v "$root/$name/"
    sed -i "s/$before/$after/" "$root/$name/$file"
    if cmp -s "rtl/idft/$file" "$root/$name/$file"; then
        echo "planted $name: pattern not found in $file"
        escaped=1
        return
    fi
    if sh tb/unit/idft_engine_run.sh "$root/$name" "$root/$name" > "$root/$name/run.log" 2>&1; then
        echo "planted $name: NOT caught"
        escaped=1
    else
        echo "planted $name: caught, $(grep -E '^[0-9]+ passed' "$root/$name/run.log" || echo 'no summary')"
    fi
}

plant k3_term     idft_butterfly.v '(d_re <<< 1) + d_re' '(d_re <<< 1) - d_re'
plant twiddle_rnd idft_cmul.v      'sum_re_used\[15\]}'  'sum_re_used[14]}'
plant zero_pad    idft_engine.v    ">= 6'd11"            ">= 6'd12"
plant write_bank  idft_engine.v    'bank_id - ahead_rotation' 'bank_id + ahead_rotation'
plant out_index   idft_engine.v    "drain_index + 8'd48" "drain_index + 8'd47"
plant ready_reset idft_engine.v    'assign in_ready = alive \&\& ' 'assign in_ready = '
plant queue_count idft_queue.v     'd0, push} -'          'd0, push_held} -'

exit $escaped
