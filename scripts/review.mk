# Review bench of the lane's registered report output, with its bad case

REVIEW_BUILD ?= build/review
REVIEW_SEEDS ?= 1 2 3
REVIEW_SECONDS ?= 300
REVIEW_SOURCES := tests/review/lane_report_tb.sv rtl/lane/lane_report.sv

.PHONY: review-report review-report-case

# build in $(1) with the defines $(2) and run the seeds $(3)
review_bench = { command -v iverilog && command -v vvp; } > /dev/null || { echo "review-report: iverilog or vvp is missing"; exit 1; }; \
  rm -rf $(1) && mkdir -p $(1) || exit 1; \
  iverilog -g2012 $(2) -o $(1)/lane_report_tb.vvp $(REVIEW_SOURCES) > $(1)/build.log 2>&1 \
    || { tail -n 20 $(1)/build.log; echo "review-report: the bench did not build"; exit 1; }; \
  status=0; \
  for seed in $(3); do \
    timeout $(REVIEW_SECONDS) vvp -n $(1)/lane_report_tb.vvp +seed=$$seed > $(1)/seed_$$seed.log 2>&1; code=$$?; \
    grep -v -e 'finish called' $(1)/seed_$$seed.log | head -n 20; \
    if [ $$code -eq 124 ]; then echo "review-report: seed $$seed timed out after $(REVIEW_SECONDS) s"; status=1; \
    elif [ $$code -ne 0 ]; then echo "review-report: seed $$seed ended with status $$code"; status=1; \
    elif ! grep -q '^lane_report review bench: PASS' $(1)/seed_$$seed.log; then echo "review-report: seed $$seed gave no pass line"; status=1; \
    elif grep -q -e FAIL -e FATAL $(1)/seed_$$seed.log; then echo "review-report: seed $$seed passed with errors"; status=1; fi; \
  done; \
  exit $$status

review-report:
	@$(call review_bench,$(REVIEW_BUILD)/report,,$(REVIEW_SEEDS))

# the register loaded at the start only, so the second beat already differs
review-report-case:
	@$(call reject,$(call review_bench,$(REVIEW_BUILD)/report_case,-DREVIEW_LOAD_AT_START,1),rpt_data mismatch on beat)
