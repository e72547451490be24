#!/bin/sh
# Writes the record of the checks of the top's integration views (runs/integration_views.txt)
# from the reports that make signoff leaves in the build folder. Each section is a report as the
# check wrote it; a missing report stops the record.
# usage: scripts/views_record.sh BUILD DESCRIPTION > runs/integration_views.txt
set -eu
build=$1
description=$2
need() { test -s "$1" || { echo "missing report $1" >&2; exit 1; }; }
for revision in top eco1 eco2; do
	need "$build/checks/abstract/$revision.txt"
	need "$build/checks/abstract/${revision}_access.log"
	need "$build/model/$revision/model_check.txt"
	need "$build/standalone_sdc/$revision/reproduce.txt"
done
need "$build/checks/abstract/revisions.txt"
echo "# Checks of the top's integration views, $description (written by scripts/views_record.sh)"
for revision in top eco1 eco2; do
	echo
	echo "== $revision: abstract against the DEF"
	echo
	cat "$build/checks/abstract/$revision.txt"
	tail -n 2 "$build/checks/abstract/${revision}_access.log"
	echo
	echo "== $revision: timing model in the chip-side harness"
	echo
	cat "$build/model/$revision/model_check.txt"
	echo
	echo "== $revision: stand-alone constraints against the sign-off run"
	echo
	cat "$build/standalone_sdc/$revision/reproduce.txt"
done
echo
echo "== abstracts and shells of the revisions"
echo
cat "$build/checks/abstract/revisions.txt"
