# the chains as the ECO stage wrote them
