# Top-level flow targets
