#!/usr/bin/env bash
# Four-state run of sgm_top in Icarus on the RTL, each argument in place of the RTL file of its name, and on a netlist if given
set -u

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

build=${FOUR_STATE_BUILD:-build/own_sim/four_state}
netlist=${FOUR_STATE_NETLIST:-}
slice_netlist=${FOUR_STATE_SLICE_NETLIST:-build/sgm_slice/3_place.odb}
mkdir -p "$build"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
status=0

# Build and run one design. A tool error fails it.
simulate() {
  local name=$1
  shift
  local start=$SECONDS
  mkdir -p "$build/$name"
  if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$build/$name/four_state.vvp" "$@" \
      scripts/four_state/four_state_tb.sv > "$build/$name/build.log" 2>&1; then
    grep -m 5 -i 'error' "$build/$name/build.log"
    echo "FAIL $name: build failed (log in $build/$name/build.log)"
    status=1
    return
  fi
  local build_time=$((SECONDS - start))
  start=$SECONDS
  vvp -n "$build/$name/four_state.vvp" > "$build/$name/run.log" 2>&1
  local result=$?
  sed -n -E "s/^(PASS|FAIL) /\1 $name /p" "$build/$name/run.log"
  echo "$name: build $build_time s, run $((SECONDS - start)) s (logs in $build/$name)"
  if [ $result -ne 0 ] || ! grep -q '^FOUR STATE PASS$' "$build/$name/run.log" || grep -q '^FAIL' "$build/$name/run.log"; then
    status=1
  fi
}

# RTL, package first
for replacement in "$@"; do
  if [ ! -f "$replacement" ] || [ ! -f "rtl/$(basename "$replacement")" ]; then
    echo "FAIL rtl: $replacement replaces no RTL file"
    exit 1
  fi
done
sources=()
for file in rtl/sgm_pkg.sv rtl/*.sv; do
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      file=$replacement
    fi
  done
  if [[ ! " ${sources[*]} " =~ " $file " ]]; then
    sources+=("$file")
  fi
done
sources+=(tb/models/sg13g2_slgcp_1.v tb/sgm_tb_kit_ties.sv)
sources+=("$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
simulate rtl "${sources[@]}"

# netlist with the kit's cell models
if [ -n "$netlist" ]; then
  if ! message=$(scripts/scan_shift/netlist.sh "$netlist" sgm_top "$build/netlist") \
      || ! message=$(scripts/scan_shift/netlist.sh "$slice_netlist" sgm_slice "$build/netlist"); then
    echo "FAIL netlist: $message"
    status=1
  else
    sources=("$build/netlist/sgm_top.v" "$build/netlist/sgm_top_ports.v")
    sources+=("$build/netlist/sgm_slice.v" "$build/netlist/sgm_slice_ports.v")
    sources+=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
    sources+=("$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    simulate netlist "${sources[@]}"
  fi
else
  echo "netlist: none given, RTL only"
fi

exit $status
