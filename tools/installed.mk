# the flow's own tools, each on PATH
FLOW_TOOLS := gatesyn laypnr eqcheck poppy

.PHONY: check-tools

check-tools:
	@missing=0; \
	for tool in $(FLOW_TOOLS); do \
		if ! command -v $$tool > /dev/null; then \
			echo "missing tool: $$tool"; \
			missing=1; \
		fi; \
	done; \
	test $$missing -eq 0
