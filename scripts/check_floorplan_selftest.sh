#!/usr/bin/env bash
# ============================================================================
# check_floorplan_selftest.sh
# Floorplan check against deliberately broken placements
# ============================================================================
# Usage: check_floorplan_selftest.sh GOOD.def WORKDIR -- CHECK ARGUMENTS
# The check must pass on the good partition DEF and fail, with the expected
# message, on each broken copy.
set -euo pipefail
good=$1
work=$2
shift 3
mkdir -p "$work"

expect_fail() {
  local label=$1 def=$2 message=$3
  shift 3
  if python3 scripts/check_floorplan.py vxb_lane_pair "$def" "$@" > "$work/$label.txt" 2>&1; then
    echo "selftest: $label passed but must fail"
    return 1
  fi
  if ! grep -q "$message" "$work/$label.txt"; then
    echo "selftest: $label failed without '$message'"
    cat "$work/$label.txt"
    return 1
  fi
  echo "selftest: $label fails as it must"
}

python3 scripts/check_floorplan.py vxb_lane_pair "$good" "$@" > "$work/good.txt"

# A bank turned to face away from its pair
sed -E '/u_lane0\.u_bank1\.u_ram fakeram_256x64/ s/\) (FS|N|S|FN) ;/) FN ;/' "$good" > "$work/turned_bank.def"
expect_fail turned_bank "$work/turned_bank.def" "does not face its pair" "$@"

# A scan flop put back to a plain flop
sed -E '0,/ SDFHx([0-9])_ASAP7_75t_(\w+) / s// DFFHQNx\1_ASAP7_75t_\2 /' "$good" > "$work/plain_flop.def"
expect_fail plain_flop "$work/plain_flop.def" "has no scan twin" "$@"

# An arithmetic pin moved to the north edge
top=$(awk '/^DIEAREA/ {print $8}' "$good")
awk -v top="$top" '
  /^ *- arith_rd_rvalid\[0\] / { moving = 1 }
  moving && /PLACED|FIXED/ { sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( 1000 " top " )"); moving = 0 }
  { print }' "$good" > "$work/moved_pin.def"
expect_fail moved_pin "$work/moved_pin.def" "not the south" "$@"

echo "selftest: 3 passed, 0 failed"
