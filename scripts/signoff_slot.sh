#!/bin/bash
# Runs a command in one of N slots, so that at most N sign-off runs share the machine at once while
# make builds the layouts of later revisions beside them.
#
#   scripts/signoff_slot.sh LOCK_DIR N COMMAND [ARGUMENTS...]
#
# A slot is the lock file LOCK_DIR/slotI (I = 1..N), held with flock on a file descriptor for the
# command's whole run; the kernel lets it go when the process ends, however it ends. While every
# slot is held the script waits and tries again every 20 seconds. It exits with the command's
# status.
set -u
if [ $# -lt 3 ] || ! [ "$2" -ge 1 ] 2>/dev/null; then
  echo "usage: $0 LOCK_DIR N COMMAND [ARGUMENTS...]" >&2
  exit 2
fi
lock_dir=$1
slots=$2
shift 2
mkdir -p "$lock_dir"
waited=0
while :; do
  for i in $(seq 1 "$slots"); do
    exec {fd}>"$lock_dir/slot$i"
    if flock -n "$fd"; then
      echo "signoff_slot: slot $i of $slots after ${waited} s: $*"
      "$@"
      exit $?
    fi
    exec {fd}>&-
  done
  sleep 20
  waited=$((waited + 20))
done
