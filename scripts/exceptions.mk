EXCEPTIONS := build/exceptions
EXCEPTIONS_REPORT ?= build/signoff/sess_top/report.json
# constraints of both modes that a release adds to the level's own
EXCEPTIONS_EXTRA_SDC ?=

.PHONY: exceptions-run

# exceptions of the top in both modes, whose totals must equal the sign-off's own, for the level that
# the variables name
exceptions-run: $(KIT)/lib_ss.list
	mkdir -p $(EXCEPTIONS)
	status=0; \
	for mode in func shift; do \
	  sdc="constraints/sess_top.$$mode.sdc $(EXCEPTIONS_EXTRA_SDC)"; \
	  SDC="$$sdc" MODE=$$mode OUT=$(EXCEPTIONS)/$$mode sta -no_splash -threads 2 -exit scripts/list_exceptions.tcl \
	    > $(EXCEPTIONS)/$$mode.log 2>&1 || status=1; \
	  grep -E '^(FAIL|NOTE|exceptions)' $(EXCEPTIONS)/$$mode.log || status=1; \
	done; \
	exit $$status
	test -s $(EXCEPTIONS_REPORT) || { echo "FAIL $(EXCEPTIONS_REPORT) is missing"; exit 1; }
	# An exception of a file that both modes read counts once, as the sign-off counts it, and its endpoints in each mode.
	read exceptions endpoints < <(awk -F'\t' '!seen[$$3]++ { count++ } { endpoints += $$4 } END { print count, endpoints }' \
	  $(EXCEPTIONS)/func/exceptions.tsv $(EXCEPTIONS)/shift/exceptions.tsv); \
	read signoff_exceptions signoff_endpoints < <($(PYTHON_EXE) -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; print(figures["exceptions"], figures["excepted_endpoints"])' $(EXCEPTIONS_REPORT)); \
	echo "exceptions: $$exceptions with $$endpoints endpoints, sign-off $$signoff_exceptions with $$signoff_endpoints"; \
	[ "$$exceptions $$endpoints" = "$$signoff_exceptions $$signoff_endpoints" ] || { echo "FAIL the totals differ from the sign-off's"; exit 1; }
