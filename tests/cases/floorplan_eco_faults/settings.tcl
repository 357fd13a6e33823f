# the flow settings as they are
