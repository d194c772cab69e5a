PROTOCOL_BUILD := build/protocol
PROTOCOL_THREADS := 4
PROTOCOL_TIMEOUT := 300

.PHONY: model

# variant 0 of each model must pass; every other variant brings back one
# refuted rule and must still fail with the error named beside it
model:
	@command -v rumur >/dev/null || { echo "FAIL model: rumur is not installed (apt-get install -y rumur)"; exit 1; }
	@command -v gcc >/dev/null || { echo "FAIL model: gcc is not installed"; exit 1; }
	@mkdir -p $(PROTOCOL_BUILD)
	@status=0; \
	while IFS='|' read -r name variant expected; do \
	  base=$(PROTOCOL_BUILD)/$${name}_$${variant}; \
	  sed "s/^  VARIANT: 0;/  VARIANT: $${variant};/" protocol/$${name}.m > $${base}.m; \
	  if ! rumur --quiet --threads $(PROTOCOL_THREADS) --colour off --output $${base}.c $${base}.m \
	     || ! gcc -O2 -mcx16 -o $${base} $${base}.c -lpthread; then \
	    echo "FAIL $${name} variant $${variant}: did not build"; status=1; continue; \
	  fi; \
	  start=$$(date +%s); \
	  timeout $(PROTOCOL_TIMEOUT) $${base} > $${base}.log 2>&1; rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states' $${base}.log | tr -s ' \t' ' '); \
	  if [ $$rc = 124 ]; then \
	    echo "FAIL $${name} variant $${variant}: ran past $(PROTOCOL_TIMEOUT) s"; status=1; \
	  elif [ -z "$$expected" ]; then \
	    if [ $$rc = 0 ] && grep -q "No error found" $${base}.log; then \
	      echo "PASS $${name}:$$states ($$seconds s)"; \
	    else \
	      echo "FAIL $${name}: see $${base}.log"; status=1; \
	    fi; \
	  elif [ $$rc != 0 ] && grep -qF "$$expected" $${base}.log; then \
	    echo "PASS $${name} variant $${variant} refuted: $$expected"; \
	  else \
	    echo "FAIL $${name} variant $${variant}: expected \"$$expected\", see $${base}.log"; status=1; \
	  fi; \
	done < protocol/variants.txt; \
	exit $$status
