# Release: the release bars and the release notes
#
# make release-run runs sign-off with the release bars on the database that
# make signoff built and signed off; nothing may be open, and the record
# check compares the run's figures with runs/signoff.csv instead of writing
# them. make release-notes then writes doc/release_notes.rst from
# flow/release_notes.in.rst, both runs' reports, the built and committed
# views, signoff/pending and the README.

RELEASE_OUT    := build/signoff_release
RELEASE_NOTES_ARGS = --signoff build/signoff/tdmr_detector/report.json \
  --release $(RELEASE_OUT)/report.json --views $(VIEWS_DIR) --committed views \
  --pending signoff/pending --readme README.md

.PHONY: release-run release-notes release-notes-test

release-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --release --out $(RELEASE_OUT) \
	  | tee build/signoff_release.log

release-notes:
	python3 flow/release_notes.py flow/release_notes.in.rst doc/release_notes.rst $(RELEASE_NOTES_ARGS)

# The notes must not be written from a run without the release bars, nor
# with a view missing, nor from a template with a marker that the script
# does not fill.
RELEASE_NOTES_BAD := build/release_notes_test
release-notes-test:
	tests/cases/release_notes/run.sh $(RELEASE_NOTES_BAD)
