#!/bin/sh
# Runs an eqcheck job in the current folder with the command given and, where it ends as not equivalent, writes the
# golden's name of the first point that differs to point.txt. The exit code is the job's.
"$@" > run.log 2>&1
status=$?
if [ $status -eq 1 ]; then
	python3 -c 'import json; print(json.load(open("report.json"))["comparison"]["differences"][0]["golden"])' \
		> point.txt || exit 5
fi
exit $status
