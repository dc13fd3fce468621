#!/bin/bash
# The rounds of the ECO's route (flow/eco_late_head_drop_route.py): round 1, then after each round
# the router's DRC check of its database in a session of its own (flow/eco_late_head_drop_check.tcl)
# and the next round, which repairs what the check and the router left or, with nothing left,
# writes 7_4_route.odb; at most six rounds of routing. A try of a repair round that stops with
# DRT-1231 holds those pins' nets (7_4_route_keep.txt) and runs again, at most five tries a round.
# Usage: flow/eco_late_head_drop_route.sh FLOW_FOLDER, with ROUTE_THREADS and FLOW_BUILD set.
set -u
F=$1
export ECO_FLOW_BUILD=$F FLOW_THREADS=$ROUTE_THREADS
rm -f $F/reports/7_4_route_check*.rpt $F/reports/7_4_route_held*_drc.rpt $F/reports/7_4_route_held*_names.txt \
  $F/7_4_route_held.odb $F/7_4_route_keep.txt $F/7_4_route.odb
for round in 1 2 3 4 5 6 7; do
  log=$F/logs/7_4_route_round$round.log
  for try in 1 2 3 4 5; do
    if openroad -no_init -threads $ROUTE_THREADS -exit -python flow/eco_late_head_drop_route.py $round > $log 2>&1; then
      break
    fi
    grep -E '^eco_route:|^\[ERROR' $log
    pins=$(grep -oP 'DRT-1231\] Pin \K\S+(?= does not have access point)' $log | sort -u)
    if [ $round -eq 1 ] || [ -z "$pins" ] || [ $try -eq 5 ]; then
      echo "eco_route: round $round failed"
      exit 1
    fi
    echo "eco_route: round $round, try $try: DRT-1231 on" $pins", whose nets stay held"
    echo "$pins" >> $F/7_4_route_keep.txt
  done
  grep '^eco_route:' $log
  if grep -q '^eco_route: clean' $log; then
    exit 0
  fi
  if [ $round -eq 7 ]; then
    break
  fi
  CHECK_DB=$F/7_4_route_held.odb CHECK_OUT=$F/reports/7_4_route_check${round}_all.rpt \
    openroad -no_init -threads $ROUTE_THREADS -exit -log $F/logs/7_4_route_check$round.log \
    flow/eco_late_head_drop_check.tcl > /dev/null || { echo "eco_route: the check of round $round failed"; exit 1; }
  grep '^eco_check:' $F/logs/7_4_route_check$round.log
done
echo "eco_route: not clean after six rounds"
exit 1
