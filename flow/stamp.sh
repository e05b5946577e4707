#!/bin/sh
# Rewrite a stage's stamp only when the content of its inputs has changed
stamp=$1
shift
new=$(sha256sum "$@") || exit 1
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$new" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$new" > "$stamp"
