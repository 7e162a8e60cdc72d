#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_floorplan_fails.sh  Floorplan check against a misplaced pair pin
# ----------------------------------------------------------------------

set -u

if [ $# -ne 1 ]; then
    echo "usage: $0 PLACED_SLICE_DEF" >&2
    exit 2
fi
def_file=$(realpath "$1")
cd "$(dirname "$0")/.."

lef_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef"
pin='pair_valid[3]'

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
copy="$work/$(basename "$def_file")"

# ----------------------------------------------------------------------
# Copy with the pin on the north edge
# ----------------------------------------------------------------------

# The pin takes the height of the clock pin, which is on the north edge.
north_y=$(awk '$1 == "-" && $2 == "clk_core" { found = 1 }
               found && /\+ (PLACED|FIXED) \(/ { for (i = 1; i < NF; i++) if ($i == "(") { print $(i + 2); exit } }' "$def_file")
if [ -z "$north_y" ]; then
    echo "no placed clk_core pin in $def_file" >&2
    exit 2
fi

awk -v pin="$pin" -v y="$north_y" '
    /^PINS / { in_pins = 1 }
    /^END PINS/ { in_pins = 0 }
    in_pins && $1 == "-" { current = $2 }
    in_pins && current == pin && /\+ (PLACED|FIXED) \(/ {
        for (i = 1; i < NF; i++) if ($i == "(") { $(i + 2) = y; moved = 1; break }
        $0 = "        " $0
    }
    { print }
    END { if (!moved) exit 1 }' "$def_file" > "$copy" || {
    echo "$pin has no placed pin in $def_file" >&2
    exit 2
}
echo "moved $pin to y = $north_y in $copy"

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

output=$(python3 scripts/check_floorplan.py kmb_slice "$copy" \
    --lef "$lef_dir/asap7_tech_1x_201209.lef" \
    --lef "$lef_dir/asap7sc7p5t_28_R_1x_220121a.lef" \
    --lef "$lef_dir/asap7sc7p5t_28_L_1x_220121a.lef" \
    --lef "$lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef" \
    --lef "$lef_dir/fakeram_256x128.lef" 2>&1)
status=$?

# Only a failure on the pin's edge counts, so that a check that fails
# for another reason (a missing view, say) does not pass here.
if [ $status -eq 0 ]; then
    echo "the floorplan check passed a pair pin on the north edge"
    exit 1
fi
echo "$output" | grep '^FAIL'
if ! echo "$output" | grep -qF "of pair_* not on the south edge, e.g. $pin"; then
    echo "the floorplan check failed, but not on the moved pin"
    exit 1
fi
echo "the floorplan check fails on the moved pin, as it should"
exit 0
