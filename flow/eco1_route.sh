#!/usr/bin/env bash
# Detailed routing of the revision 2 ECO (flow/eco1_route.tcl) in up to three scratch sessions, then the final
# session. A marker that the router leaves against a held net's wire is not the ECO's to clear alone: that
# net joins the ECO's nets, and the next session routes them all again.
set -o pipefail
threads=$1
dir=build/flow/eco1
for attempt in 1 2 3; do
  python3 flow/eco1_def.py hold $dir/full.def $dir/rerouted_nets.txt $dir/layer_widths.txt $dir/scratch.def || exit 1
  python3 flow/eco1_def.py guides $dir/eco1.guide $dir/rerouted_nets.txt $dir/eco1_scratch.guide || exit 1
  if FLOW_ECO1_STEP=scratch flow/run_stage.sh "$threads" eco1/scratch_$attempt flow/eco1_route.tcl > /dev/null; then
    routed=$dir/scratch_$attempt/routed.def
    break
  fi
  held=$(sed -n 's/^\s*srcs: //p' $dir/scratch_$attempt/drc.rpt | tr ' ' '\n' | sed -n 's/^net://p' | sort -u \
    | grep -vxF -f $dir/rerouted_nets.txt)
  if [ -z "$held" ]; then
    echo "eco1: routing attempt $attempt left markers on the ECO's nets alone" >&2
    exit 1
  fi
  echo "eco1: routing attempt $attempt left markers against held nets:" $held >&2
  echo "$held" >> $dir/rerouted_nets.txt
  echo "held_nets_rerouted_$attempt $(echo "$held" | wc -l)" >> $dir/metrics.txt
done
[ -n "$routed" ] || { echo "eco1: three routing attempts left markers" >&2; exit 1; }
python3 flow/eco1_def.py splice $dir/full.def $routed $dir/rerouted_nets.txt $dir/spliced.def || exit 1
FLOW_ECO1_STEP=final flow/run_stage.sh "$threads" eco1/final flow/eco1_route.tcl > /dev/null
