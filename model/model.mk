# Murphi models of sequence recovery and the merge hold, run in CI; their failure cases run outside it

MODEL_RUN := MODEL_BUILD=$(BUILD)/model sh model/run_model.sh

# The walker without the withdrawal: a run that E has passed stays pending
KEEP_PASSED_RUN := \
  '/^      follow_expected(u);$$/d' \
  '/^procedure follow_expected/,/^end;/{/^      s.run_pending := false;$$/{n;/^      s.cursor := s.expected;$$/d}}'

.PHONY: model model-faults

# Every run goes ahead after a failure, and the target fails if any run did.
model:
	@status=0; \
	$(MODEL_RUN) messages model/messages.m pass || status=1; \
	$(MODEL_RUN) pipeline model/pipeline.m pass || status=1; \
	$(MODEL_RUN) pipeline_window2 model/pipeline.m pass 's/^  WINDOW: 4;/  WINDOW: 2;/' \
	  '$$a cover "record held at the port behind a missing one" exists u: unit_t do held_at_port(u) \& !stored_after(u, 1) endexists;' \
	  || status=1; \
	exit $$status

# Each variant breaks one rule and must fail.
model-faults:
	@status=0; \
	MODEL_THREADS=1 $(MODEL_RUN) messages_old_request_rule model/messages.m fail \
	  '/^    if stored_at(u, seq) then$$/,+2d' \
	  's/^    & stored_at(u, unit\[u\].cursor)$$/    \& false/' \
	  '/^    & !stored_at(u, unit\[u\].cursor)$$/d' \
	  's/ & !stored_at(u, unit\[u\].cursor));/);/' \
	  '/& (unit\[u\].cursor = unit\[u\].expected -> unit\[u\].run_pending)/d' \
	  '/^invariant "request pointer never below E"/,+3d' \
	  '/^invariant "missing sequences below the request pointer were requested"/,+16d' \
	  || status=1; \
	MODEL_THREADS=1 $(MODEL_RUN) messages_keep_passed_run model/messages.m fail $(KEEP_PASSED_RUN) \
	  || status=1; \
	MODEL_THREADS=1 $(MODEL_RUN) messages_held_ignored model/messages.m fail \
	  's/ & (stored_after_expected(u) | held_at_port(u));/ \& stored_after_expected(u);/' \
	  || status=1; \
	MODEL_THREADS=1 $(MODEL_RUN) pipeline_no_mask model/pipeline.m fail \
	  's/^  mask_active := picked_flag;/  mask_active := false;/' || status=1; \
	MODEL_THREADS=1 $(MODEL_RUN) pipeline_no_open_block model/pipeline.m fail \
	  's/^    opened := 2;/    opened := 0;/' || status=1; \
	MODEL_THREADS=1 $(MODEL_RUN) pipeline_skip_keeps_bits model/pipeline.m fail \
	  '/s.valid\[slot(plus(p.expected, i))\] := false;/d' \
	  '/undefine s.window\[slot(plus(p.expected, i))\];/d' || status=1; \
	exit $$status
