#!/bin/bash
# ============================================================================
# run.sh  Trial: clock balance on a routed database, then its timing
# ============================================================================
# Usage: eco/clock_trial/run.sh BUILD, from the repository root, with the
# flow's environment (FLOW_HOME, PDK_ROOT) and BUILD holding 5_route.odb and
# 5_route.spef. Writes 5_2_eco_clock.odb, 5_2_eco_clock_bypasses.txt,
# 5_2_eco_clock.spef and logs/5_2_eco_clock*.log there. Not part of the flow
# or CI.
set -euo pipefail
export BUILD=$1
export DESIGN=ame PLATFORM_DIR=$FLOW_HOME/platforms/asap7 VT_LIST="LVT RVT SLVT" THREADS=4 \
  ROUTE_THREADS=4 MAX_ROUTING_LAYER=M7 GRT_ADJUSTMENTS="M2 0.5 M3 0.35 M4 0 M5 0 M6 0 M7 0" \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
  MACROS="$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')" \
  ECO_CLOCK_LATEST_PS=428 ECO_CLOCK_FLOOR_PS=394 ECO_CLOCK_LEAF_BUFFER=BUFx4f_ASAP7_75t_SL
mkdir -p "$BUILD/logs" "$BUILD/reports"
openroad -exit -no_init -threads 4 eco/clock_trial/eco_clock.tcl > "$BUILD/logs/5_2_eco_clock.log" 2>&1
python3 eco/clock_trial/spef_bypass.py "$BUILD/5_route.spef" "$BUILD/5_2_eco_clock_bypasses.txt" \
  "$BUILD/5_2_eco_clock.spef"
DB=$BUILD/5_2_eco_clock.odb SPEF=$BUILD/5_2_eco_clock.spef \
  openroad -exit -no_init -threads 4 eco/clock_trial/timing.tcl > "$BUILD/logs/5_2_eco_clock_timing.log" 2>&1
grep -E "^(figures|worst slack|tns|setup violators|hold violators)" "$BUILD/logs/5_2_eco_clock_timing.log"
