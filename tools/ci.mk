# Installed tools that CI needs and cannot install itself

CI_TOOLS := signoff verilator openroad gatesyn laypnr eqcheck poppy

.PHONY: tools-check

tools-check:
	@for command in $(CI_TOOLS); do \
	  command -v $$command > /dev/null 2>&1 || { echo "missing tool: $$command"; exit 1; }; \
	done; echo "tools: all of $(CI_TOOLS) found"
