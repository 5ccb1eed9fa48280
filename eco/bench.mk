# Release 1.1 bench vectors, written by the patched generator into the copy

.PHONY: eco-vectors

# The patched bench reads NAME.peaks.hex beside the periods, so every run of the 1.1 bench (sign-off
# of signoff/pechora_ofdm_1_1.toml included) needs this step after the copy is written.
eco-vectors: eco-source
	@if [ "$$(cat $(ECO_SRC)/vectors.sha 2>/dev/null)" != "$$(cat $(ECO_SRC)/source.sha)" ]; then \
		echo "writing the 1.1 vectors in $(ECO_SRC)/tests/cases"; \
		$(PYTHON) $(ECO_SRC)/model/gen_cases.py && \
		cp $(ECO_SRC)/source.sha $(ECO_SRC)/vectors.sha; \
	fi
