#!/usr/bin/env bash
# Each macro's make variables are the same whether its make is called from the shell or from a make of either
# macro, which exports some of its own (FLOW_BUILD, FUNC_SDC, CHECK_PREFIX, ...) to the makes it calls: make signoff
# calls one make per macro. Every variable set by a makefile or taken from the environment is compared.
# With --bad the derivative's build folder is defaulted as a value from the environment would keep it, in a copy of
# the makefiles, where the check must fail.
set -euo pipefail
root=$(pwd)
work=$root
if [[ ${1:-} == --bad ]]; then
  work=$(mktemp -d)
  trap 'rm -rf "$work"' EXIT
  mkdir -p "$work/flow" "$work/tools" "$work/scripts" "$work/eco" "$work/dft" "$work/designs"
  cp Makefile design.json "$work/"
  cp flow/*.mk "$work/flow/"; cp tools/*.mk "$work/tools/"; cp scripts/*.mk "$work/scripts/"
  cp eco/*.mk "$work/eco/"; cp dft/*.mk "$work/dft/"; cp designs/*.json "$work/designs/"
  sed -i 's/^FLOW_BUILD := build\/tpl2$/FLOW_BUILD ?= build\/tpl2/' "$work/flow/charlock_cpe_tpl2.mk"
fi
cd "$work"
# As called from the shell: nothing that a make exports (this script may itself run under make)
unset MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES
for design in charlock_cpe charlock_cpe_tpl2; do
  for name in $(make --no-print-directory DESIGN=$design \
      --eval='nesting-names: ; $(foreach v,$(.VARIABLES),$(if $(filter file,$(origin $v)),$(info $v)))@true' \
      nesting-names); do
    unset "$name" 2> /dev/null || true
  done
done
designs="charlock_cpe charlock_cpe_tpl2"
dump='--eval=nesting-dump: ; $(foreach v,$(sort $(.VARIABLES)),$(if $(filter file environment%,$(origin $v)),$(info $v=$($v))))@true'
skip='^(MAKEFLAGS|MFLAGS|MAKELEVEL|MAKEOVERRIDES|SHLVL|_|OLDPWD)='
status=0
for child in $designs; do
  make --no-print-directory DESIGN=$child "$dump" nesting-dump | grep -Ev "$skip" > "$work/.direct" || true
  test -s "$work/.direct" || { echo "FAIL make nesting: no variables read for $child"; exit 1; }
  for parent in $designs; do
    # the --eval of the dump passes to the called make in MAKEFLAGS
    make --no-print-directory DESIGN=$parent \
      --eval="nesting-call: ; @\$(MAKE) --no-print-directory DESIGN=$child nesting-dump" "$dump" nesting-call \
      | grep -Ev "$skip" > "$work/.nested" || true
    if ! diff -q "$work/.direct" "$work/.nested" > /dev/null; then
      echo "FAIL make nesting: $child called from a make of $parent differs in" \
        "$(diff "$work/.direct" "$work/.nested" | grep -E '^< [A-Za-z_]+=' | cut -d= -f1 | cut -c3- | sort -u | tr '\n' ' ')"
      status=1
    fi
  done
done
rm -f "$work/.direct" "$work/.nested"
[[ $status == 0 ]] && echo "PASS make nesting: each macro's $(grep -c '' <(make --no-print-directory DESIGN=charlock_cpe "$dump" nesting-dump | grep -Ev "$skip")) variables the same when called from either macro's make"
exit $status
