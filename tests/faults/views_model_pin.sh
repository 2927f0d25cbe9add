#!/usr/bin/env bash
# The views check on the built views of the top (make views first) and on a copy whose slow Liberty model has lost
# the pin disp_valid; run by make views-faults, outside CI, as it needs the routed levels
set -u
cd "$(dirname "$0")/../.."

out=build/views_check/faults/model_pin
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS
cp -r build/sgm_top/views "$out/views"
sed -i 's/pin("disp_valid")/pin("disp_valid_lost")/' "$out/views/sgm_top_slow.lib"
if cmp -s build/sgm_top/views/sgm_top_slow.lib "$out/views/sgm_top_slow.lib"; then
  echo "FAIL fault views_model_pin: no bad copy, the pin disp_valid was not found"
  exit 1
fi
scripts/check_views.sh sgm_top build/sgm_top/views build/sgm_top/6_final.gds "sgm_top_func.sdc sgm_top_shift.sdc" \
  build/sgm_slice/views > "$out/good.log" 2>&1
good_status=$?
scripts/check_views.sh sgm_top "$out/views" build/sgm_top/6_final.gds "sgm_top_func.sdc sgm_top_shift.sdc" \
  build/sgm_slice/views > "$out/bad.log" 2>&1
bad_status=$?
if [ $good_status -eq 0 ] && [ $bad_status -ne 0 ] && grep -q '^FAIL' "$out/bad.log"; then
  echo "PASS fault views_model_pin ($((SECONDS - start)) s): the top's slow model without disp_valid"
  grep '^FAIL' "$out/bad.log" | sed 's/^/  /'
else
  echo "FAIL fault views_model_pin ($((SECONDS - start)) s): not caught"
  grep '^FAIL' "$out/good.log" | sed 's/^/  good: /'
  exit 1
fi
