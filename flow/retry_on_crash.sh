#!/usr/bin/env bash
# Run a command, and run it once more if it was killed by a signal. Yosys 0.69 crashes now and
# then in opt_clean after opt_dff on this design (SIGSEGV or a double free), and the same input
# passes on a second run; an ordinary failure is not retried.
"$@"
status=$?
if [ "$status" -gt 128 ]; then
  echo "retry_on_crash: '$1' died with signal $((status - 128)), running it once more"
  "$@"
  status=$?
fi
exit "$status"
