#!/usr/bin/env bash
# Detailed routing of the revision 2 ECO (flow/eco1_route.tcl) in rounds of a scratch session and a check of the
# spliced result, then the final session.
# - The first round routes every net that flow/eco1.tcl listed in rerouted_nets.txt, with all others held as
#   special wiring. Each later round starts from the spliced DEF of the one before, so that every net that it
#   does not route keeps the wires that it has.
# - A marker that the scratch session's router leaves is not the round's to clear alone: the nets that it
#   names, the round's and held ones, make the next round.
# - Once a round's router leaves no marker, the checker reads the spliced DEF around every net routed since
#   the last check, with every net regular wiring again. A marker between nets of different rounds (the router
#   does not keep corner spacing to special wiring) sends the later round's nets into the next round and puts
#   a keep-out on the others (flow/eco1_def.py mixed).
# - No round starts after ECO1_ROUTE_MINUTES (default 30) of routing. If the rounds end with markers left, the
#   final session still writes the database, which then fails sign-off's routing check with those markers.
# rerouted_nets.txt grows by every net that a round routes.
set -o pipefail
threads=$1
rounds=16
dir=build/flow/eco1
clean=
budget=$(( ${ECO1_ROUTE_MINUTES:-30} * 60 ))
start=$(date +%s)
cp $dir/full.def $dir/base.def
cp $dir/rerouted_nets.txt $dir/round_nets.txt
: > $dir/keepouts.txt
: > $dir/sessions.txt
for attempt in $(seq 1 $rounds); do
  if [ $(( $(date +%s) - start )) -gt $budget ]; then
    echo "eco1: no routing round starts after $(( budget / 60 )) minutes" >&2
    break
  fi
  # a net that the round routes takes no keep-out
  awk 'NR == FNR { routed[$1]; next } !($1 in routed)' $dir/round_nets.txt $dir/keepouts.txt > $dir/keepouts.kept \
    || exit 1
  mv $dir/keepouts.kept $dir/keepouts.txt
  python3 flow/eco1_def.py hold $dir/base.def $dir/round_nets.txt $dir/layer_widths.txt $dir/scratch.def \
    --keepouts $dir/keepouts.txt || exit 1
  python3 flow/eco1_def.py guides $dir/eco1.guide $dir/round_nets.txt $dir/eco1_scratch.guide || exit 1
  echo "round_${attempt}_nets $(wc -l < $dir/round_nets.txt)" >> $dir/metrics.txt
  FLOW_ECO1_STEP=scratch flow/run_stage.sh "$threads" eco1/scratch_$attempt flow/eco1_route.tcl > /dev/null
  routed=$?
  [ -f $dir/scratch_$attempt/routed.def ] && [ -f $dir/scratch_$attempt/drc.rpt ] \
    || { echo "eco1: routing round $attempt wrote no routes or no marker report" >&2; exit 1; }
  python3 flow/eco1_def.py splice $dir/base.def $dir/scratch_$attempt/routed.def $dir/round_nets.txt \
    $dir/spliced.def || exit 1
  cp $dir/spliced.def $dir/base.def
  cat $dir/round_nets.txt >> $dir/rerouted_nets.txt
  # the round that routed each net since the last check
  awk -v round=$attempt 'NR == FNR { now[$1]; next } !($1 in now) { print } END { for (net in now) print net, round }' \
    $dir/round_nets.txt $dir/sessions.txt > $dir/sessions.new || exit 1
  mv $dir/sessions.new $dir/sessions.txt
  if [ $routed -ne 0 ]; then
    cp $dir/round_nets.txt $dir/round_nets.last
    sed -n 's/^\s*srcs: //p' $dir/scratch_$attempt/drc.rpt | tr ' ' '\n' | sed -n 's/^net://p' | sort -u \
      > $dir/round_nets.txt
    [ -s $dir/round_nets.txt ] || { echo "eco1: routing round $attempt failed with no marker" >&2; exit 1; }
    # markers on the round's own nets alone would give the same round again: the held nets beside them join
    if ! grep -qvxF -f $dir/round_nets.last $dir/round_nets.txt; then
      python3 flow/eco1_def.py beside $dir/scratch_$attempt/drc.rpt $dir/spliced.def $dir/round_nets.last \
        >> $dir/round_nets.txt || exit 1
      sort -u -o $dir/round_nets.txt $dir/round_nets.txt
    fi
    echo "eco1: routing round $attempt left markers on" $(cat $dir/round_nets.txt) >&2
    echo "round_${attempt}_router_marker_nets $(wc -l < $dir/round_nets.txt)" >> $dir/metrics.txt
    continue
  fi
  cut -d' ' -f1 $dir/sessions.txt > $dir/unchecked.txt
  boxes=$(python3 flow/eco1_def.py bbox $dir/spliced.def $dir/unchecked.txt) || exit 1
  echo "round_${attempt}_check_boxes $(echo "$boxes" | wc -l)" >> $dir/metrics.txt
  FLOW_ECO1_CHECK_BOXES="$boxes" FLOW_ECO1_STEP=check flow/run_stage.sh 4 eco1/check_$attempt \
    flow/eco1_route.tcl > /dev/null || exit 1
  [ -f $dir/check_$attempt/drc.rpt ] || { echo "eco1: the check of round $attempt wrote no report" >&2; exit 1; }
  python3 flow/eco1_def.py mixed $dir/check_$attempt/drc.rpt $dir/sessions.txt $dir/spliced.def \
    > $dir/check_$attempt/asks.txt || exit 1
  : > $dir/sessions.txt
  if [ ! -s $dir/check_$attempt/asks.txt ]; then
    clean=$attempt
    break
  fi
  echo "eco1: the check of round $attempt asks for $(grep -c '^reroute ' $dir/check_$attempt/asks.txt) nets" \
    "again and $(grep -c '^keepout ' $dir/check_$attempt/asks.txt) keep-outs" >&2
  echo "round_${attempt}_keepouts $(grep -c '^keepout ' $dir/check_$attempt/asks.txt)" >> $dir/metrics.txt
  sed -n 's/^keepout //p' $dir/check_$attempt/asks.txt >> $dir/keepouts.txt
  sed -n 's/^reroute //p' $dir/check_$attempt/asks.txt > $dir/round_nets.txt
done
sort -u -o $dir/rerouted_nets.txt $dir/rerouted_nets.txt
if [ -n "$clean" ]; then
  echo "routing_rounds $clean" >> $dir/metrics.txt
else
  # the last round's routes stand, with the markers that its router or checker found
  echo "eco1: the routing rounds ended with markers left (round $attempt); sign-off's routing check will see them" >&2
  echo "routing_rounds_unfinished $attempt" >> $dir/metrics.txt
  [ -f $dir/spliced.def ] || exit 1
fi
echo "routing_seconds $(( $(date +%s) - start ))" >> $dir/metrics.txt
echo "rerouted_nets_after_routing $(wc -l < $dir/rerouted_nets.txt)" >> $dir/metrics.txt
FLOW_ECO1_STEP=final flow/run_stage.sh "$threads" eco1/final flow/eco1_route.tcl > /dev/null
