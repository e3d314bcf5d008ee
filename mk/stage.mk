# Flow stage runner

# Run a stage when its inputs' content changed
# The stamp holds the hash of the inputs, and each stage lists the previous stage's stamp among them,
# because the checkout's file dates are new in every session. A stage that fails leaves no stamp.
# Arguments: label, stamp file, input files, command, result.
run_stage = mkdir -p $(dir $(2)); \
  hash=$$(cat $(3) | sha256sum | cut -c1-16); \
  if [ -f $(5) ] && [ "$$hash" = "$$(cat $(2) 2>/dev/null)" ]; then \
    echo "$(1): inputs unchanged ($$hash), result kept"; \
  else \
    echo "$(1): inputs $$hash, running"; \
    rm -f $(2); \
    ( $(4) ) && echo $$hash > $(2); \
  fi; \
  test -f $(2)
