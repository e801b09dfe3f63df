#!/usr/bin/env bash
# =============================================================================
# build_quaigh.sh: ATPG tool from crates.io, built in the build folder
# =============================================================================
set -euo pipefail

out=$(mkdir -p "$1" && cd "$1" && pwd)
root=$(cd "$(dirname "$0")/.." && pwd)
version=0.0.6
binding=0.7.5

# crate source
mkdir -p "$out/fetch/src"
cat > "$out/fetch/Cargo.toml" <<TOML
[package]
name = "fetch"
version = "0.0.0"
edition = "2021"

[dependencies]
quaigh = "=$version"
TOML
echo 'fn main() {}' > "$out/fetch/src/main.rs"
(cd "$out/fetch" && cargo vendor --versioned-dirs --quiet vendor > /dev/null)
rm -rf "$out/source"
cp -r "$out/fetch/vendor/quaigh-$version" "$out/source"
rm -f "$out/source/.cargo-checksum.json"

# The SAT binding that the crate names (0.1) clones its solver from a source
# host while it builds, which this machine can't reach. Version 0.7.5 carries
# the solver's source and builds unchanged with the crate.
sed -i -e "/^\[dependencies.rustsat\]$/{n;s/^version = .*/version = \"=$binding\"/}" \
       -e "/^\[dependencies.rustsat-kissat\]$/{n;s/^version = .*/version = \"=$binding\"/}" \
       "$out/source/Cargo.toml"
grep -q "^version = \"=$binding\"" "$out/source/Cargo.toml"
cp "$root/scripts/quaigh.Cargo.lock" "$out/source/Cargo.lock"

# build
(cd "$out/source" && CARGO_TARGET_DIR="$out/target" cargo build --release --locked -j 4 --quiet)
install -D "$out/target/release/quaigh" "$out/bin/quaigh"
"$out/bin/quaigh" --version
