#!/usr/bin/env bash
# Release 1.2's slave from the head's and the metal revision's patch: the head's file gives it back, while a copy
# with its part number changed (the patch no longer applies) and a copy with a comment changed outside the patch
# (the result differs from Release 1.2's) must each stop the step
set -u
cd "$(dirname "$0")/../.."

out=build/own_sim/faults/release_1_2
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

sed "s/PART_NUMBER = 8'h51/PART_NUMBER = 8'h52/" rtl/sgm_ahb_slave.sv > "$out/part_number.sv"
sed 's|^  // registers$|  // register bank|' rtl/sgm_ahb_slave.sv > "$out/comment.sv"
for copy in part_number comment; do
  if cmp -s rtl/sgm_ahb_slave.sv "$out/$copy.sv"; then
    echo "FAIL fault own_release_1_2: the bad copy $copy equals the head's slave"
    exit 1
  fi
done

status=0
failures=()
make -s -B release-1-2-base > "$out/good.log" 2>&1 || failures+=("the head's slave failed")
for copy in part_number comment; do
  if make -s -B release-1-2-base HEAD_SLAVE="$out/$copy.sv" > "$out/$copy.log" 2>&1 || \
     ! grep -q '^FAIL release_1_2/rtl' "$out/$copy.log"; then
    failures+=("$copy not caught")
  fi
done
# the head's slave again, so that the build folder holds Release 1.2's
make -s -B release-1-2-base >> "$out/good.log" 2>&1 || failures+=("the head's slave failed on the second run")

if [ ${#failures[@]} -eq 0 ]; then
  echo "PASS fault own_release_1_2 ($((SECONDS - start)) s): the head's slave gives Release 1.2's back, both bad copies stop"
else
  echo "FAIL fault own_release_1_2: $(IFS=';'; echo "${failures[*]}") (logs in $out)"
  exit 1
fi
