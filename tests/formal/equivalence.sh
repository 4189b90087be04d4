#!/usr/bin/env bash
# Sequential equivalence of two partition RTL trees, clock gates taken as
# enables: equivalence.sh REFERENCE_TREE TREE [WORK]
#   equivalence.sh --demo TREE [WORK]   must fail on a copy with a wrong enable
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)

if [[ ${1:-} == --demo ]]; then
    tree=$2
    work=${3:-build/formal/demo}
    rm -rf "$work"
    mkdir -p "$work"
    cp -r "$tree/rtl" "$work/bad"
    # A rounded increment of -1 + 1 taken as non-zero is harmless; one of
    # -2 + 1 taken as zero drops a real update.
    sed -i "s/increment == 16'hFFFF/increment == 16'hFFFE/" "$work/bad/pair/next_canceller.sv"
    grep -q "16'hFFFE" "$work/bad/pair/next_canceller.sv"
    if "$0" "$tree" "$work/bad" "$work/run" >"$work/demo.log" 2>&1; then
        echo "FAIL equivalence passed a NEXT canceller that skips real updates"
        exit 1
    fi
    grep -q "Unproven" "$work/demo.log" || { echo "FAIL the demo run ended without a failed proof"; exit 1; }
    echo "PASS equivalence failed on a NEXT canceller that skips real updates, as it must"
    exit 0
fi

reference=$1
tree=$2
work=${3:-build/formal/equivalence}
rm -rf "$work"
mkdir -p "$work/reference" "$work/design"

# pair RTL with the gates as enables
rtl_of() {
    if [[ -d $1/rtl ]]; then echo "$1/rtl"; else echo "$1"; fi
}
for side in reference design; do
    source_tree=$(rtl_of "$([[ $side == reference ]] && echo "$reference" || echo "$tree")")
    for file in "$source_tree"/pair/*.sv "$source_tree"/lib/{bit_sync,reset_sync,sram_2p_256x32}.sv; do
        python3 "$here/ungate.py" "$file" > "$work/$side/$(basename "$file")"
    done
done

macro=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
[[ -f $macro ]] || { echo "FAIL no memory view $macro"; exit 1; }

# The memories are cut out: their read data become inputs common to both
# sides, and every pin that drives them an output that must match.
read_side() {
    cat <<YOSYS
read_liberty -lib $macro
read_slang --top rx_pair $work/$1/*.sv
hierarchy -top rx_pair
proc
flatten
chformal -remove
opt_clean
select -assert-count 4 c:*u_macro
delete c:*u_macro
expose w:*u_table.a_enable w:*u_table.a_write w:*u_table.a_read w:*u_table.a_address w:*u_table.a_write_data
expose w:*u_table.b_enable w:*u_table.b_write w:*u_table.b_read w:*u_table.b_address w:*u_table.b_write_data
expose -input w:*u_table.a_read_data w:*u_table.b_read_data
opt_clean
rename rx_pair $2
YOSYS
}

# The step registers, their isolated tap signs and sums differ on purpose,
# so they are left out of the matching and proved through.
for unit in u_ffe u_next_1 u_next_2 u_next_3 u_far_echo u_dfe; do
    for name in step step_round update_local step_negative tap_step tap_round tap_sum tap_next pair_step pair_round; do
        echo "$unit.$name"
    done
done > "$work/unmatched.txt"

{
    read_side reference reference
    echo "design -stash reference"
    read_side design design
    echo "design -copy-from reference -as reference reference"
    cat <<YOSYS
async2sync
equiv_make -blacklist $work/unmatched.txt reference design equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YOSYS
} > "$work/equivalence.ys"

if ! timeout 1800 yosys -q -l "$work/equivalence.log" "$work/equivalence.ys" > "$work/yosys.out" 2>&1; then
    grep -m5 "Unproven\|ERROR" "$work/equivalence.log" "$work/yosys.out" || true
    echo "FAIL equivalence of $tree against $reference"
    exit 1
fi
proven=$(grep -o "[0-9]* are proven and 0 are unproven" "$work/equivalence.log") \
    || { echo "FAIL no proof summary in $work/equivalence.log"; exit 1; }
echo "PASS equivalence of $tree against $reference: $proven"
