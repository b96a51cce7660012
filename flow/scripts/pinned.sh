#!/bin/bash
# pinned.sh CHECKOUT COMMAND...
#
# Runs a tool that writes a database so that its build does not depend on the
# caller: the checkout, and every argument that names a path in it, is seen at
# one fixed path (/tmp/gentian-root) in a private mount
# namespace; the environment is a fixed list of variables with fixed values;
# address randomization is off. OpenROAD numbers a database's objects in an
# order that follows heap addresses, and the heap's layout follows the sizes
# of the strings that a tool copies: its environment and its paths. Release
# 1.1 repeated only at checkout paths of one length (18 characters), and the
# caller's environment reached every tool.
#
# Where the kernel refuses the namespace or the setting (some container
# sandboxes), the command runs at the checkout's own path, or with address
# randomization, and the run says so on stderr: such a build may not repeat.
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "pinned.sh: usage: pinned.sh CHECKOUT COMMAND..." >&2
  exit 2
fi
checkout=$1
shift
root=/tmp/gentian-root
arch=$(uname -m)

# the fixed environment: nothing of the caller's reaches the tool
fixed_env=(
  PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin
  HOME=/tmp
  TMPDIR=/tmp
  LANG=C.UTF-8
  TZ=UTC
  SHELL=/bin/bash
  FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
  QT_QPA_PLATFORM=offscreen
  PYTHON_EXE=/usr/bin/python3
  PYTHONHASHSEED=0
  PYTHONDONTWRITEBYTECODE=1
)

# every argument with the checkout's path moved to the fixed root
arguments=()
for argument in "$@"; do
  arguments+=("${argument//"$checkout"/"$root"}")
done

# fixed limits: the stack limit sets where the kernel maps memory
ulimit -S -s 8192
ulimit -S -n 1024

randomization=(setarch "$arch" -R)
if ! setarch "$arch" -R true 2>/dev/null; then
  echo "pinned.sh: setarch -R is refused here, so this run keeps address randomization and may not repeat" >&2
  randomization=()
fi

mkdir -p "$root"
inner='mount --bind "$1" "$2" && cd "$2" && shift 2 && exec "$@"'
for namespace in "unshare --mount --propagation private" "unshare --map-root-user --mount --propagation private"; do
  if $namespace sh -c 'mount --bind "$1" "$2"' sh "$checkout" "$root" 2>/dev/null; then
    exec $namespace sh -c "$inner" sh "$checkout" "$root" \
      "${randomization[@]}" env -i "${fixed_env[@]}" "${arguments[@]}"
  fi
done
echo "pinned.sh: no private mount namespace here, so this run sees the checkout at $checkout and may not repeat elsewhere" >&2
cd "$checkout"
exec "${randomization[@]}" env -i "${fixed_env[@]}" "$@"
