#!/bin/bash
set -eu -o pipefail

copy=$1
shift
rm -rf $copy
mkdir -p $copy
cp "$@" $copy/

# The ownership request's valid register loses its reset, so fab_own_valid leaves reset unknown
sed -i "/^ *fab_own_valid <= 1'b0;$/d" $copy/aob_order_check.sv
if cmp -s rtl/aob_order_check.sv $copy/aob_order_check.sv; then
  echo "spoil: no reset of fab_own_valid found in aob_order_check.sv"
  exit 1
fi
diff rtl/aob_order_check.sv $copy/aob_order_check.sv || true
