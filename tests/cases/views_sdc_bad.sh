#!/usr/bin/env bash
# ==================================================================
# views_sdc_bad.sh   Standalone SDC with one port budget moved
# ==================================================================
# Copies a standalone mode SDC with the setup budget of s_axis_tready
# raised from 360 to 380 ps. The port comparison must fail on it.
set -euo pipefail

source_sdc=$1
bad_sdc=$2

pattern='^(set_output_delay +\{\*\}\$core_clock +-max +)360( +\[get_ports s_axis_tready\])'
count=$(grep -cE "$pattern" "$source_sdc" || true)
if [ "$count" != 1 ]; then
    echo "views_sdc_bad: expected one s_axis_tready setup budget in $source_sdc, found $count"
    exit 1
fi
mkdir -p "$(dirname "$bad_sdc")"
sed -E "s/$pattern/\\1380\\2/" "$source_sdc" > "$bad_sdc"
diff "$source_sdc" "$bad_sdc" || true
