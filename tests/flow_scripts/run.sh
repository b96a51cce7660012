#!/bin/bash
# Cases for the flow's restart script and the fingerprint comparison, each
# with the outcome it must give. Run from the checkout's root.
set -uo pipefail
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0
expect() {  # expect NAME STATUS PATTERN COMMAND...: exit status and a line of output
  local name=$1 status=$2 pattern=$3
  shift 3
  "$@" > "$work/out" 2>&1
  local got=$?
  if [ "$got" != "$status" ] || { [ -n "$pattern" ] && ! grep -q -- "$pattern" "$work/out"; }; then
    echo "FAIL $name: exit $got (expected $status), output:"; sed 's/^/  /' "$work/out"; failed=1
  else
    echo "PASS $name"
  fi
}

# a fake session: reads its script of outcomes, one line a session
# ok | rsz NET | drt NET | other
cat > "$work/session.sh" <<'SESSION'
#!/bin/bash
work=$1; shift
count=$(($(cat "$work/count" 2>/dev/null || echo 0) + 1)); echo $count > "$work/count"
stem=""; for a in "$@"; do case $a in STEM=*) stem=${a#STEM=} ;; esac; done
echo "$@" >> "$work/calls"
outcome=$(sed -n "${count}p" "$work/script")
mkdir -p "$work/logs"; : > "$work/logs/$stem.log"
case $outcome in
  ok) exit 0 ;;
  rszbad) echo "[ERROR RSZ-0074] something else" > "$work/logs/$stem.log"; exit 1 ;;
  rsz*) echo "[ERROR RSZ-0074] Pin a/b and net '${outcome#rsz }' are not routed." > "$work/logs/$stem.log"; exit 1 ;;
  drt*) echo "${outcome#drt }" > "$work/stop"; exit 1 ;;
  *) exit 1 ;;
esac
SESSION
chmod +x "$work/session.sh"
run_case() {  # run_case OUTCOMES...
  rm -f "$work/count" "$work/calls" "$work/stop"; : > "$work/tree"; : > "$work/access"
  printf '%s\n' "$@" > "$work/script"
  flow/scripts/restart_session.sh --name t --log-dir "$work/logs" --stem s --stem-var STEM \
    --attempt-var ATTEMPT --tree-nets "$work/tree" --tree-var TREE --tree-retries 2 \
    --access-stop "$work/stop" --access-nets "$work/access" --access-retries 1 --reroute-var ALL \
    -- "$work/session.sh" "$work"
}
expect "first session ends" 0 "" run_case ok
expect "RSZ-0074 then done" 0 "stopped with RSZ-0074 on n1" run_case "rsz n1" ok
expect "RSZ-0074 twice on one net" 1 "again on a net already kept out" run_case "rsz n1" "rsz n1"
expect "RSZ-0074 past the retries" 1 "RSZ-0074 after 2 restarts" run_case "rsz n1" "rsz n2" "rsz n3"
expect "unparsed RSZ-0074" 1 "unparsed RSZ-0074" run_case rszbad
expect "DRT-1231, then all wires" 0 "stopped with DRT-1231 on" run_case "drt n1" "drt n2" ok
grep -q "ALL=1" "$work/calls" || { echo "FAIL DRT-1231 never led to all wires destroyed"; failed=1; }
expect "DRT-1231 with all wires gone" 1 "with every signal wire destroyed" run_case "drt n1" "drt n1" "drt n1"
expect "another failure" 1 "not on DRT-1231 or RSZ-0074" run_case other

# fingerprint comparison: equal lists, a doctored stage, an unreadable list
head=level,stage,def,components_sorted,components,nets_sorted
printf '%s\n' "$head" "dfs_slice,3_5_place_dp,a,b,1,c" "dfs_slice,4_1_cts,d,e,2,f" "dfs_slice,5_1_grt,g,h,3,i" > "$work/a.csv"
printf '%s\n' "$head" "dfs_slice,3_5_place_dp,a,b,1,c" "dfs_slice,4_1_cts,x,e,2,y" "dfs_slice,5_1_grt,z,h,3,i" > "$work/b.csv"
printf '%s\n' "$head" "dfs_slice,3_5_place_dp,a,b,1,c" "dfs_slice,4_1_cts,x,e,2,f" "dfs_slice,5_1_grt,g,h,3,i" > "$work/c.csv"
expect "fingerprints equal" 0 "all 3 stage databases equal" python3 flow/scripts/fingerprints.py compare "$work/a.csv" "$work/a.csv"
expect "fingerprints differ in content" 0 "first differing stage 4_1_cts, in content" python3 flow/scripts/fingerprints.py compare "$work/a.csv" "$work/b.csv"
expect "fingerprints differ in order" 0 "first differing stage 4_1_cts, in object order only" python3 flow/scripts/fingerprints.py compare "$work/a.csv" "$work/c.csv"
expect "fingerprints unreadable" 1 "cannot compare" python3 flow/scripts/fingerprints.py compare "$work/missing.csv" "$work/a.csv"
exit $failed
