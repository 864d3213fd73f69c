#!/usr/bin/env bash
# ==============================================================================
# check_tools.sh : the installed tools that the build needs
# ==============================================================================
# The four design tools, the open tools of the flow and the sign-off command
# come with the machine image and have no package. A missing one stops the
# build here rather than halfway through a stage.
set -u
missing=0
for tool in gatesyn laypnr poppy eqcheck signoff openroad yosys verilator klayout sby yices-smt2; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "check_tools: $tool is not installed" >&2
        missing=1
    fi
done
if [ ! -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" ]; then
    echo "check_tools: the layout flow is not installed at ${FLOW_HOME:-/opt/orfs/flow}" >&2
    missing=1
fi
if [ ! -d "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2" ]; then
    echo "check_tools: the IHP SG13G2 kit is not installed under ${PDK_ROOT:-/opt/pdk}" >&2
    missing=1
fi
exit $missing
