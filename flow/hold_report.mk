HOLD_REPORT_OUT ?= $(CURDIR)/build/checks/hold_report

.PHONY: hold-report

# hold cells and hold slack of both levels' final databases, one openroad
# session a corner and mode
hold-report:
	mkdir -p $(HOLD_REPORT_OUT)
	python3 scripts/hold_report.py --channel $(CHECK_CHANNEL_RESULTS) --top $(CHECK_TOP_RESULTS) \
	  --views $(CHECK_CHANNEL_VIEWS) --out $(HOLD_REPORT_OUT)
