#!/bin/bash
# restart_session.sh: one repair session on a routed database, started again
# in a fresh session when it stops on one of two known tool faults. Used by
# the post-route rounds (flow/post_route.mk) and the trial ECO
# (flow/eco_trial.mk).
#
#   RSZ-0074  a repair stops on a net whose global route misses a pin. The
#             session starts again from the same input database with the
#             named nets kept out of the repair (the tree-nets file).
#   DRT-1231  a detailed route stops on a pin without an access point. The
#             session writes the nets to the access-stop file; it starts
#             again with those nets' wires destroyed up front (the
#             access-nets file), and after the allowed restarts, or when no
#             new net is named, once more with every signal wire destroyed.
#
# Any other failure, an unparsed RSZ-0074 line, a fault again on a net already
# handled, or a missing log ends the round with an error.
#
# Options (all required unless said otherwise):
#   --name NAME            prefix of the messages
#   --log-dir DIR          where the session's log STEM.log is written
#   --stem STEM            log stem of the first session; later ones add _N
#   --stem-var VAR         argument that carries the stem (VAR=STEM)
#   --tree-nets FILE       nets kept out of the repair, one a line (absolute path)
#   --tree-var VAR         argument that names FILE once it has a net
#   --tree-retries N       restarts allowed on RSZ-0074
#   --access-stop FILE     (optional) DRT-1231 handling: the session's stop file
#   --access-nets FILE     with --access-stop: nets whose wires are destroyed
#   --access-retries N     with --access-stop: restarts before all wires go
#   --attempt-var VAR      (optional) argument that carries the session number
#   --reroute-var VAR      with --access-stop: argument that carries 0 or 1
#   -- COMMAND...          the session; the arguments above are appended
set -euo pipefail

name=session
access_stop=""
access_retries=0
attempt_var=""
reroute_var=""
while [ $# -gt 0 ]; do
  case $1 in
    --name) name=$2; shift 2 ;;
    --log-dir) log_dir=$2; shift 2 ;;
    --stem) stem_base=$2; shift 2 ;;
    --stem-var) stem_var=$2; shift 2 ;;
    --tree-nets) tree_nets=$2; shift 2 ;;
    --tree-var) tree_var=$2; shift 2 ;;
    --tree-retries) tree_retries=$2; shift 2 ;;
    --access-stop) access_stop=$2; shift 2 ;;
    --access-nets) access_nets=$2; shift 2 ;;
    --access-retries) access_retries=$2; shift 2 ;;
    --attempt-var) attempt_var=$2; shift 2 ;;
    --reroute-var) reroute_var=$2; shift 2 ;;
    --) shift; break ;;
    *) echo "$name: restart_session.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
if [ $# -eq 0 ] || [ -z "${log_dir:-}" ] || [ -z "${stem_base:-}" ] || [ -z "${stem_var:-}" ] \
    || [ -z "${tree_nets:-}" ] || [ -z "${tree_var:-}" ] || [ -z "${tree_retries:-}" ]; then
  echo "$name: restart_session.sh: missing option or command" >&2
  exit 2
fi
if [ -n "$access_stop" ] && { [ -z "${access_nets:-}" ] || [ -z "$reroute_var" ]; }; then
  echo "$name: restart_session.sh: --access-stop needs --access-nets and --reroute-var" >&2
  exit 2
fi

# nets of the first list that the second file does not hold
new_names() {
  grep -vxF -f "$2" <<< "$1" || test $? -le 1
}

# step 1: the budget of sessions
sessions=$((tree_retries + 1))
if [ -n "$access_stop" ]; then
  sessions=$((sessions + access_retries + 1))
fi

reroute_all=0
tree_attempt=0
access_attempt=0
for attempt in $(seq 1 $sessions); do
  # step 2: one session
  stem=$stem_base
  test "$attempt" = 1 || stem=${stem_base}_$attempt
  arguments=("$stem_var=$stem")
  test -z "$attempt_var" || arguments+=("$attempt_var=$attempt")
  test -z "$reroute_var" || arguments+=("$reroute_var=$reroute_all")
  test ! -s "$tree_nets" || arguments+=("$tree_var=$tree_nets")
  test -z "$access_stop" || rm -f "$access_stop"
  if "$@" "${arguments[@]}"; then
    exit 0
  fi

  # step 3: read why it stopped
  log=$log_dir/$stem.log
  test -f "$log" || { echo "$name: session $attempt failed and left no log $log"; exit 1; }
  tree_stop=$(sed -n "s/^\[ERROR RSZ-0074\] .* and net '\([^']*\)' .*/\1/p" "$log")
  if grep -q 'RSZ-0074' "$log" && [ -z "$tree_stop" ]; then
    echo "$name: unparsed RSZ-0074 line in $log"
    exit 1
  fi

  # step 4: RSZ-0074, keep the nets out of the next repair
  if [ -n "$tree_stop" ]; then
    tree_attempt=$((tree_attempt + 1))
    echo "$name: session $attempt stopped with RSZ-0074 on" $tree_stop
    new_nets=$(new_names "$tree_stop" "$tree_nets")
    test -n "$new_nets" || { echo "$name: RSZ-0074 again on a net already kept out of the repair"; exit 1; }
    test $tree_attempt -le "$tree_retries" || { echo "$name: RSZ-0074 after $tree_retries restarts"; exit 1; }
    echo "$new_nets" >> "$tree_nets"
    continue
  fi

  # step 5: DRT-1231, destroy the named nets' wires, or every signal wire
  if [ -z "$access_stop" ]; then
    echo "$name: session $attempt failed, not on RSZ-0074"
    exit 1
  fi
  test -s "$access_stop" || { echo "$name: session $attempt failed, not on DRT-1231 or RSZ-0074"; exit 1; }
  test $reroute_all = 0 || { echo "$name: DRT-1231 with every signal wire destroyed"; exit 1; }
  access_attempt=$((access_attempt + 1))
  echo "$name: session $attempt stopped with DRT-1231 on" $(cat "$access_stop")
  new_nets=$(new_names "$(cat "$access_stop")" "$access_nets")
  if [ -n "$new_nets" ] && [ $access_attempt -le "$access_retries" ]; then
    echo "$new_nets" >> "$access_nets"
  else
    reroute_all=1
  fi
done
echo "$name: no session ended after $sessions attempts"
exit 1
