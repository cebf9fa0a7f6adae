#!/bin/bash
# hand-off constraints of a level in both modes: the SDC that its timing views
# read sets no driving cell, and the SDC of each mode holds scan_en at its level
# usage: STAGE_VARS=VARS scripts/check_handoff_sdc.sh TOP NETLIST SDC VIEW_SETTING WORKDIR [LIBERTY...]
set -euo pipefail

top=$1
netlist=$2
sdc=$3
view=$4
work=$5
shift 5

mkdir -p "$work"
{
  echo 'source $::env(STAGE_VARS)'
  echo 'foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }'
  for lib in "$@"; do
    echo "read_liberty $lib"
  done
  echo "read_verilog $netlist"
  echo "link_design $top"
  echo "read_sdc $sdc"
  echo 'write_sdc -no_timestamp $::env(CHECK_OUT)'
} > "$work/write.tcl"

failed=0
for mode in func shift; do
  level=0
  if [ $mode = shift ]; then
    level=1
  fi

  for kind in view handoff; do
    setting=""
    if [ $kind = view ]; then
      setting=$view
    fi
    out=$work/${kind}_$mode.sdc
    rm -f "$out"
    env $setting SIGNOFF_MODE=$mode CHECK_OUT="$out" \
      sta -no_init -no_splash -exit "$work/write.tcl" > "$work/${kind}_$mode.log" 2>&1 \
      || { tail -n 20 "$work/${kind}_$mode.log"; exit 1; }
    if [ ! -s "$out" ]; then
      echo "HANDOFF FAIL $kind $mode: no SDC written"
      exit 1
    fi

    if ! grep -q "^set_case_analysis $level \[get_ports {scan_en}\]" "$out"; then
      echo "HANDOFF FAIL $kind $mode: scan_en is not held at $level"
      failed=1
    fi

    drivers=$(grep -c '^set_driving_cell' "$out" || true)
    if [ $kind = view ] && [ "$drivers" -ne 0 ]; then
      echo "HANDOFF FAIL view $mode: $drivers driving cell commands in the SDC of the timing views"
      failed=1
    fi
    if [ $kind = handoff ] && [ "$drivers" -eq 0 ]; then
      echo "HANDOFF FAIL handoff $mode: the mode's SDC sets no driving cell"
      failed=1
    fi
    echo "$kind $mode: scan_en case analysis checked, $drivers driving cell commands"
  done
done

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "HANDOFF PASS $top"
