# Steps of the CI run

# check the reference model and the generated cases
step model python3 model/test_model.py
step cases python3 model/gen_cases.py --check
