#!/bin/sh
# Writes the record of the project's own checks on the final netlists (runs/final_checks.txt)
# from the reports that make signoff leaves in the build folder. Each section is a report as the
# check wrote it; a missing report stops the record.
# usage: scripts/final_checks_record.sh BUILD DESCRIPTION > runs/final_checks.txt
set -eu
build=$1
description=$2
need() { test -s "$1" || { echo "missing report $1" >&2; exit 1; }; }
for f in checks/flat_timing.txt checks/clock_skew.txt checks/scan/bank.final.log checks/scan/codec.final.log \
	checks/scan/top.final.log checks/channels.txt \
	top/pnr/logs/check_floorplan.log top/pnr/outline_case.log \
	checks/vt_share/bank.txt checks/vt_share/codec.txt checks/vt_share/top.txt \
	checks/vt_share/eco1.txt checks/vt_share/eco2.txt; do
	need "$build/$f"
done
echo "# Final checks: the project's own checks on the final netlists and parasitics of the whole sign-off runs, $description (written by scripts/final_checks_record.sh)"
echo
cat "$build/checks/flat_timing.txt"
echo
cat "$build/checks/clock_skew.txt"
echo
echo "Scan shift through every chain of the final netlists (make CHECK_STAGE=final scan-shift-bank scan-shift-codec scan-shift-top)"
echo
for level in bank codec top; do
	grep -E '^(chain [0-9]+:|SCAN )' "$build/checks/scan/$level.final.log" | sed "s/^/$level: /"
done
echo
cat "$build/checks/channels.txt"
echo
echo "SLVT share of the final netlists (make vt-share-final-LEVEL), limit 25%"
echo
for level in bank codec top eco1 eco2; do
	cat "$build/checks/vt_share/$level.txt"
done
echo
echo "Floorplan check of the top (make check-floorplan-top), outline items"
echo
grep -E '^(PASS|FAIL) (aspect_ratio|die_area|spare_room|pipe_pins)' "$build/top/pnr/logs/check_floorplan.log"
echo
echo "Outline check on the outline proposed before the freeze (make check-outline-case), which must fail"
echo
grep -E '^(PASS|FAIL) (aspect_ratio|die_area)' "$build/top/pnr/outline_case.log"
