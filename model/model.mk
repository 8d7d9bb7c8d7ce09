# Murphi models of sequence recovery and the merge hold, run outside CI

MODEL_RUN := sh model/run_model.sh

.PHONY: model model-faults

# Only the window of two can hold a record at the port behind a missing one,
# so its run adds that cover.
model:
	$(MODEL_RUN) messages model/messages.m pass
	$(MODEL_RUN) pipeline model/pipeline.m pass
	$(MODEL_RUN) pipeline_window2 model/pipeline.m pass 's/^  WINDOW: 4;/  WINDOW: 2;/' \
	  '$$a cover "multicast record in its write stage while its unit waits on a held one" exists u: unit_t do unit[u].feed_write_full \& waiting(u) \& !stored_after(u, 1) endexists;'

# Each variant breaks one rule and must fail.
model-faults:
	MODEL_THREADS=1 $(MODEL_RUN) messages_held_ignored model/messages.m fail \
	  's/ & (stored_after_expected(u) | held_at_port(u));/ \& stored_after_expected(u);/'
	MODEL_THREADS=1 $(MODEL_RUN) pipeline_no_mask model/pipeline.m fail \
	  's/^  mask_active := picked_flag;/  mask_active := false;/'
	MODEL_THREADS=1 $(MODEL_RUN) pipeline_window2_stored_only model/pipeline.m fail \
	  's/^  WINDOW: 4;/  WINDOW: 2;/' \
	  's/^  return !loaded & offset(unit\[u\].highest, after) < HALF;/  return !unit[u].valid[slot(after)] \& stored_after(u, offset(after, unit[u].expected) + 1);/'
	MODEL_THREADS=1 $(MODEL_RUN) pipeline_skip_keeps_bits model/pipeline.m fail \
	  '/s.valid\[slot(plus(p.expected, i))\] := false;/d' \
	  '/undefine s.window\[slot(plus(p.expected, i))\];/d'
