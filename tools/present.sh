#!/bin/bash
# tools/present.sh: fails unless every team tool and the sign-off command can be run here
status=0
for command in gatesyn laypnr poppy eqcheck signoff openroad; do
    if ! command -v "$command" > /dev/null; then
        echo "tools: $command is not installed on this machine"
        status=1
    fi
done
exit $status
