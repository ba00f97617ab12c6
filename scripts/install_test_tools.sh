#!/usr/bin/env bash
# ============================================================================
# install_test_tools.sh : pinned pattern generation tools in build/tools
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

QUAIGH_VERSION=0.0.5
NL2BENCH_VERSION=0.13.0
tools=build/tools
mkdir -p "$tools"

# quaigh 0.0.6 pulls the kissat solver's source from a repository at build
# time, which this network refuses, so 0.0.5 with its bundled cat_solver is
# kept. The C parts must not be built for the host's own processor.
quaigh=$tools/quaigh/bin/quaigh
if [[ ! -x $quaigh ]] || [[ $(cat "$tools/quaigh/version" 2>/dev/null) != "$QUAIGH_VERSION" ]]; then
  for flag in "${RUSTFLAGS:-}" "${CFLAGS:-}" "${CXXFLAGS:-}" "${CARGO_ENCODED_RUSTFLAGS:-}"; do
    if [[ $flag == *native* ]]; then
      echo "install_test_tools: native code generation is set in the environment ($flag)"
      exit 1
    fi
  done
  rm -rf "$tools/quaigh"
  CARGO_TARGET_DIR=$tools/cargo_target CARGO_BUILD_JOBS=${TOOL_JOBS:-3} \
    cargo install quaigh --version "$QUAIGH_VERSION" --locked --root "$tools/quaigh" -vv \
    > "$tools/quaigh_build.log" 2>&1 || { tail -20 "$tools/quaigh_build.log"; exit 1; }
  if grep -E -- '-march=native|target-cpu=native' "$tools/quaigh_build.log"; then
    echo "install_test_tools: quaigh was built for the native processor"
    exit 1
  fi
  echo "$QUAIGH_VERSION" > "$tools/quaigh/version"
fi

# nl2bench and its dependencies, pinned, in a virtual environment of its own
venv=$tools/venv
requirements=scripts/atpg/requirements.txt
grep -q "^nl2bench==$NL2BENCH_VERSION$" "$requirements" || { echo "install_test_tools: $requirements pins another nl2bench"; exit 1; }
if ! cmp -s "$requirements" "$venv/requirements.txt"; then
  rm -rf "$venv"
  python3 -m venv "$venv"
  "$venv/bin/python" -m pip install -q --no-deps -r "$requirements" > "$tools/nl2bench_install.log" 2>&1 \
    || { tail -20 "$tools/nl2bench_install.log"; exit 1; }
  "$venv/bin/python" -m pip check >> "$tools/nl2bench_install.log" 2>&1 \
    || { tail -20 "$tools/nl2bench_install.log"; exit 1; }
  cp "$requirements" "$venv/requirements.txt"
fi

echo "quaigh $(cat "$tools/quaigh/version"), nl2bench $("$venv/bin/python" -m pip show nl2bench | sed -n 's/^Version: //p')"
