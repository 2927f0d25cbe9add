#!/usr/bin/env bash
# Mask list on small GDS pairs: a Metal2 change passes, and an Activ change, a moved placement, a missing file and an
# empty top cell each fail
set -u
cd "$(dirname "$0")/../.."

out=build/own_sim/faults/mask_list
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

if ! timeout 120 klayout -b -r tests/cases/mask_list/draw_pairs.py -rd out="$out" > "$out/draw.log" 2>&1 || \
   [ ! -s "$out/base.gds" ] || [ ! -s "$out/empty.gds" ]; then
  echo "FAIL fault own_mask_list: no GDS pairs, see $out/draw.log"
  exit 1
fi

# $1 case, $2 old GDS, $3 new GDS: the verdict in $out/$1.log
mask_list() {
  timeout 120 klayout -b -r scripts/mask_list.py -rd old="$2" -rd new="$3" -rd top=top -rd out="$out/$1.rst" \
    -rd old_name=base -rd new_name="$1" > "$out/$1.log" 2>&1
}

status=0
failures=()
mask_list metal2 "$out/base.gds" "$out/metal2.gds"
good_status=$?
if [ $good_status -ne 0 ] || ! grep -q '^PASS mask_list: 1 metal layers differ' "$out/metal2.log" || \
   ! grep -q '^Metal2\.drawing  *10/0  *metal  *differs' "$out/metal2.rst"; then
  failures+=("metal2: status $good_status, not a pass with Metal2 alone differing")
  status=1
fi
for entry in "activ:$out/activ.gds:base layer Activ.drawing (1/0) differs" \
             "moved:$out/moved.gds:base layers Activ.drawing (1/0), GatPoly.drawing (5/0) differ" \
             "missing:$out/missing.gds:no file $out/missing.gds" \
             "empty:$out/empty.gds:no shapes under top"; do
  IFS=: read -r name copy reason <<< "$entry"
  old_file=$out/base.gds
  [ "$name" = empty ] && old_file=$out/empty.gds
  mask_list "$name" "$old_file" "$copy"
  bad_status=$?
  if [ $bad_status -eq 0 ] || ! grep -q -F "FAIL mask_list: $reason" "$out/$name.log"; then
    failures+=("$name: status $bad_status, \"$reason\" not reported")
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS fault own_mask_list ($((SECONDS - start)) s): Metal2 change passes, four bad pairs fail"
  cat "$out"/{activ,moved,missing,empty}.log | sed 's/^/  /'
else
  echo "FAIL fault own_mask_list ($((SECONDS - start)) s): not caught"
  printf '  %s\n' "${failures[@]}"
  exit 1
fi
