# Steps for the test of flow/signoff_steps.sh (make signoff-steps-test).
# 'first' must end before the parallel steps start; 'slow' and 'quick' run
# side by side; 'bad' fails.
.PHONY: first slow quick bad
first:
	@sleep 1; touch $(OUT)/first.done; echo first ran
slow:
	@test -f $(OUT)/first.done; sleep 2; echo slow ran
quick:
	@test -f $(OUT)/first.done; echo quick ran
bad:
	@echo bad ran; exit 3
