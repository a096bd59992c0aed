[frozen]
except = []
