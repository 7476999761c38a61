#!/usr/bin/env bash
# Detailed routing of the revision 2 ECO (flow/eco1_route.tcl) in up to six rounds of a scratch session and a
# check of the spliced result, then the final session.
# - A marker that the scratch session's router leaves against a held net's wire is not the ECO's to clear
#   alone: that net joins the ECO's nets, and the next round routes them all again.
# - A marker that the checker finds between an ECO net and a held net once the held wires are regular again
#   (the router does not keep corner spacing to special wiring) becomes a keep-out on the held net, and the
#   next round routes the ECO's nets around it.
set -o pipefail
threads=$1
dir=build/flow/eco1
clean=
rm -f $dir/keepouts.txt
touch $dir/keepouts.txt
for attempt in 1 2 3 4 5 6; do
  python3 flow/eco1_def.py hold $dir/full.def $dir/rerouted_nets.txt $dir/layer_widths.txt $dir/scratch.def \
    --keepouts $dir/keepouts.txt || exit 1
  python3 flow/eco1_def.py guides $dir/eco1.guide $dir/rerouted_nets.txt $dir/eco1_scratch.guide || exit 1
  if FLOW_ECO1_STEP=scratch flow/run_stage.sh "$threads" eco1/scratch_$attempt flow/eco1_route.tcl > /dev/null; then
    python3 flow/eco1_def.py splice $dir/full.def $dir/scratch_$attempt/routed.def $dir/rerouted_nets.txt \
      $dir/spliced.def || exit 1
    FLOW_ECO1_STEP=check flow/run_stage.sh "$threads" eco1/check_$attempt flow/eco1_route.tcl > /dev/null || exit 1
    [ -f $dir/check_$attempt/drc.rpt ] || { echo "eco1: the check of round $attempt wrote no report" >&2; exit 1; }
    python3 flow/eco1_def.py mixed $dir/check_$attempt/drc.rpt $dir/rerouted_nets.txt $dir/spliced.def \
      > $dir/check_$attempt/keepouts.txt || exit 1
    if [ ! -s $dir/check_$attempt/keepouts.txt ]; then
      clean=$attempt
      break
    fi
    echo "eco1: the check of round $attempt found $(wc -l < $dir/check_$attempt/keepouts.txt) markers against held nets" >&2
    cat $dir/check_$attempt/keepouts.txt >> $dir/keepouts.txt
    echo "keepouts_$attempt $(wc -l < $dir/check_$attempt/keepouts.txt)" >> $dir/metrics.txt
    continue
  fi
  [ -f $dir/scratch_$attempt/drc.rpt ] || { echo "eco1: routing round $attempt wrote no marker report" >&2; exit 1; }
  held=$(sed -n 's/^\s*srcs: //p' $dir/scratch_$attempt/drc.rpt | tr ' ' '\n' | sed -n 's/^net://p' | sort -u \
    | grep -vxF -f $dir/rerouted_nets.txt)
  if [ -z "$held" ]; then
    echo "eco1: routing round $attempt left markers on the ECO's nets alone" >&2
    exit 1
  fi
  echo "eco1: routing round $attempt left markers against held nets:" $held >&2
  echo "$held" >> $dir/rerouted_nets.txt
  echo "held_nets_rerouted_$attempt $(echo "$held" | wc -l)" >> $dir/metrics.txt
  # a held net that now joins the ECO's nets takes its keep-outs with it
  awk 'NR == FNR { held[$1]; next } !($1 in held)' <(echo "$held") $dir/keepouts.txt > $dir/keepouts.kept || exit 1
  mv $dir/keepouts.kept $dir/keepouts.txt
done
[ -n "$clean" ] || { echo "eco1: six routing rounds left markers against held nets" >&2; exit 1; }
echo "routing_rounds $clean" >> $dir/metrics.txt
FLOW_ECO1_STEP=final flow/run_stage.sh "$threads" eco1/final flow/eco1_route.tcl > /dev/null
