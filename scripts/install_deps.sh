#!/usr/bin/env bash
# Tools and packages for CI

set -uo pipefail
cd "$(dirname "$0")/.."

missing=()

# Install a Debian package if apt-get can
apt_install() {
  if command -v apt-get > /dev/null && [ "$(id -u)" -eq 0 ]; then
    echo "install_deps: installing $1 from Debian's packages"
    apt-get update -qq > /dev/null 2>&1
    DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "$1" > /dev/null 2>&1
  else
    return 1
  fi
}

# Check a command, installing its package where there is one
declare -A checked
need() {
  local command=$1 package=${2:-}
  [ -n "${checked[$command]:-}" ] && return
  checked[$command]=1
  if command -v "$command" > /dev/null; then
    echo "install_deps: $command is $(command -v "$command")"
    return
  fi
  if [ -n "$package" ] && apt_install "$package" && command -v "$command" > /dev/null; then
    echo "install_deps: $command is $(command -v "$command"), installed"
    return
  fi
  echo "install_deps: MISSING $command${package:+ (package $package did not install)}"
  missing+=("$command")
}

# Check the flow's tools
# The project names its synthesis, layout and equivalence tools in tools/, so
# they are read from there rather than listed here.
for tool in $(make -s --no-print-directory ci-tools); do
  need "$tool"
done
need signoff
need openroad
need yosys yosys
need sby
need verilator verilator
need make make
need timeout coreutils

# Check Python and its packages
need python3 python3
if command -v python3 > /dev/null; then
  if ! python3 -c 'import sys; sys.exit(sys.version_info < (3, 11))'; then
    echo "install_deps: MISSING Python 3.11 or newer for tomllib ($(python3 --version 2>&1))"
    missing+=("python3>=3.11")
  fi
  if ! python3 -c 'import numpy' 2> /dev/null; then
    echo "install_deps: installing numpy from PyPI"
    python3 -m pip install --quiet numpy > /dev/null 2>&1
  fi
  if python3 -c 'import numpy' 2> /dev/null; then
    echo "install_deps: numpy $(python3 -c 'import numpy; print(numpy.__version__)')"
  else
    echo "install_deps: MISSING numpy for python3"
    missing+=("numpy")
  fi
fi

# Check the process kit and the flow scripts
for variable in PDK_ROOT FLOW_HOME; do
  if [ -z "${!variable:-}" ]; then
    echo "install_deps: MISSING the environment variable $variable"
    missing+=("$variable")
  fi
done
for path in "${PDK_ROOT:-}/ihp-sg13g2" "${FLOW_HOME:-}/platforms/ihp-sg13g2"; do
  if [ -d "$path" ]; then
    echo "install_deps: $path"
  else
    echo "install_deps: MISSING $path"
    missing+=("$path")
  fi
done

if [ ${#missing[@]} -ne 0 ]; then
  echo "install_deps: FAILED, missing: ${missing[*]}"
  exit 1
fi
echo "install_deps: every tool CI uses is present"
