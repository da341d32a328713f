# Port slice flow targets
