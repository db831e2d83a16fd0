#!/bin/bash
handoff=$(realpath "$1")
work=$(realpath -m "$2")
steps=${VIEWS_CHECK_STEPS:-"files physical gds netlists shift SS TT FF"}
optimism_limit=${VIEWS_OPTIMISM_LIMIT:-10}
pessimism_limit=${VIEWS_PESSIMISM_LIMIT:-20}
here=$(dirname "$(realpath "$0")")
rm -rf "$work"
mkdir -p "$work"
rows=$work/rows
: > "$rows"

# A step's rows go to the report. A step that stops without a FAIL row of
# its own, or prints no row at all, gets one.
step() {
  local name=$1 log=$2
  shift 2
  "$@" > "$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|NOTE) ' "$log" >> "$rows"
  if { [ $status -ne 0 ] && ! grep -q '^FAIL ' "$log"; } || ! grep -qE '^(PASS|FAIL) ' "$log"; then
    printf 'FAIL %-28s %s\n' "$name" "stopped with status $status, see $log" >> "$rows"
  fi
}

export FLOW_HOME
if ! . "$VIEWS_VARS"; then
  printf 'FAIL %-28s %s\n' "flow settings" "cannot read $VIEWS_VARS" >> "$rows"
fi
export PLATFORM_LEFS="$TECH_LEF $SC_LEF $ADDITIONAL_LEFS"
export VIEWS_DIR=$handoff VIEWS_WORK=$work VIEWS_FACTS=$work/def.facts

corner_libs() {
  case $1 in
    SS) echo "$WC_NLDM_LIB_FILES" ;;
    TT) echo "$TC_NLDM_LIB_FILES" ;;
    FF) echo "$BC_NLDM_LIB_FILES" ;;
  esac
}

for current in $steps; do
  case $current in

    files)
      missing=""
      for view in tbr_top.gds tbr_top.def tbr_top.lef tbr_top.v tbr_top_physical.v tbr_top.scan \
        tbr_top.func.SS.sdc tbr_top.func.TT.sdc tbr_top.func.FF.sdc \
        tbr_top.shift.SS.sdc tbr_top.shift.TT.sdc tbr_top.shift.FF.sdc tbr_top_SS.lib tbr_top_TT.lib tbr_top_FF.lib \
        tbr_top_SS_min.lib tbr_top_TT_min.lib tbr_top_FF_min.lib \
        tbr_top_SS.spef tbr_top_TT.spef tbr_top_FF.spef; do
        [ -s "$handoff/$view" ] || missing="$missing $view"
      done
      if [ -z "$missing" ]; then
        printf 'PASS %-28s %s\n' "views present" "21 views in $handoff" >> "$rows"
      else
        printf 'FAIL %-28s %s\n' "views present" "missing or empty:$missing" >> "$rows"
      fi
      ;;

    physical)
      step "LEF and DEF" "$work/physical.log" \
        openroad -exit -no_splash -threads 2 "$here/check_physical.tcl"
      ;;

    gds)
      # The outline and corridors come from the DEF, so the GDS follows it.
      [ -s "$VIEWS_FACTS" ] || step "LEF and DEF" "$work/physical.log" \
        openroad -exit -no_splash -threads 2 "$here/check_physical.tcl"
      step "GDS" "$work/gds.log" python3 "$here/check_gds.py" "$handoff/tbr_top.gds" "$VIEWS_FACTS"
      ;;

    netlists)
      for netlist in tbr_top.v tbr_top_physical.v; do
        step "netlist $netlist" "$work/netlist_$netlist.log" \
          env VIEWS_NETLIST=$netlist VIEWS_LIBS="$(corner_libs SS) $ADDITIONAL_LIBS" \
          openroad -exit -no_splash -threads 2 "$here/check_netlist.tcl"
      done
      ;;

    SS|TT|FF)
      # Flat netlist with SPEF against the corner's model as a black box
      for side in flat box; do
        if [ $side = flat ]; then
          libs="$(corner_libs $current) $ADDITIONAL_LIBS"
        else
          libs="$handoff/tbr_top_$current.lib $ADDITIONAL_LIBS"
        fi
        VIEWS_CORNER=$current VIEWS_SIDE=$side VIEWS_MODE=func VIEWS_LIBS="$libs" VIEWS_TSV=$work/${current}_$side.tsv \
          sta -no_splash -threads 2 -exit "$here/port_timing.tcl" > "$work/${current}_$side.log" 2>&1
        status=$?
        if [ $status -ne 0 ] || [ ! -s "$work/${current}_$side.tsv" ]; then
          printf 'FAIL %-28s %s\n' "$current $side" "stopped with status $status, see $work/${current}_$side.log" >> "$rows"
        fi
      done
      step "$current comparison" "$work/${current}_compare.log" \
        tclsh "$here/compare.tcl" $current "$work/${current}_flat.tsv" "$work/${current}_box.tsv" $optimism_limit $pessimism_limit \
        "$handoff/tbr_top.func.$current.sdc"
      ;;

    shift)
      # The models are of the functional mode, so the shift SDC is only read
      # and timed on the slow black box, not compared.
      VIEWS_CORNER=SS VIEWS_SIDE=box VIEWS_MODE=shift VIEWS_LIBS="$handoff/tbr_top_SS.lib $ADDITIONAL_LIBS" \
        VIEWS_TSV=$work/shift_box.tsv sta -no_splash -threads 2 -exit "$here/port_timing.tcl" > "$work/shift_box.log" 2>&1
      status=$?
      timed=$(awk -F'\t' '$3 != "none"' "$work/shift_box.tsv" 2>/dev/null | wc -l)
      if [ $status -eq 0 ] && [ "$timed" -gt 0 ]; then
        printf 'PASS %-28s %s\n' "shift SDC" "read by OpenSTA on the SS black box, $timed ports timed" >> "$rows"
      else
        printf 'FAIL %-28s %s\n' "shift SDC" "stopped with status $status, $timed ports timed, see $work/shift_box.log" >> "$rows"
      fi
      ;;

    *)
      printf 'FAIL %-28s %s\n' "step $current" "unknown step" >> "$rows"
      ;;
  esac
done

# REPORT
report=$work/views_check.rpt
failed=$(grep -c '^FAIL ' "$rows")
{
  echo "Hand-off views in $handoff, read back by OpenROAD, OpenSTA and KLayout."
  echo "Port slack, black box (Liberty models) against flat (netlist with SPEF), both under"
  echo "the corner's tbr_top.func.CORNER.sdc without derates. The box may be at most $optimism_limit ps optimistic"
  echo "and $pessimism_limit ps pessimistic at any port."
  echo
  cat "$rows"
  echo
  if [ "$failed" -eq 0 ]; then
    echo "views-check: PASS ($(grep -c '^PASS ' "$rows") rows)"
  else
    echo "views-check: FAIL ($failed of $(grep -cE '^(PASS|FAIL) ' "$rows") rows)"
  fi
} > "$report"
cat "$report"
[ "$failed" -eq 0 ]
